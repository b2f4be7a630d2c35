// Shifts a seeded pattern through every scan chain of the netlist and checks scan_out.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int REPORT_LIMIT = 4;    // wrong bits printed per chain

  logic core_clk = 0;
  logic fabric_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [1:0]   clause_ready;
  logic [1:0]   bundle_ready;
  logic [1:0]   operand_valid;
  logic [479:0] operand [2];
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic         axi_rready;

  // CLOCKS
  // Both domains shift at 10 ns, in phase, with rising edges at 10c + 5.
  always #5 core_clk = !core_clk;
  always #5 fabric_clk = !fabric_clk;

  lompoc_kc dut (
    .core_clk           (core_clk),
    .core_rst_n         (1'b1),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (1'b1),
    .seq0_clause_valid  (1'b0),
    .seq0_clause_ready  (clause_ready[0]),
    .seq0_clause_data   (70'd0),
    .seq0_bundle_valid  (1'b0),
    .seq0_bundle_ready  (bundle_ready[0]),
    .seq0_bundle_data   (105'd0),
    .seq1_clause_valid  (1'b0),
    .seq1_clause_ready  (clause_ready[1]),
    .seq1_clause_data   (70'd0),
    .seq1_bundle_valid  (1'b0),
    .seq1_bundle_ready  (bundle_ready[1]),
    .seq1_bundle_data   (105'd0),
    .alu0_operand       (operand[0]),
    .alu0_operand_valid (operand_valid[0]),
    .alu1_operand       (operand[1]),
    .alu1_operand_valid (operand_valid[1]),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (1'b0),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_rvalid         (1'b0),
    .axi_rready         (axi_rready),
    .axi_rdata          (256'd0),
    .axi_rid            (4'd0),
    .axi_rresp          (2'd0),
    .axi_rlast          (1'b0),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  int parity [CHAINS];
  string clock_name [CHAINS];
  int cycles;

  initial begin
    string table_path;
    int file;
    int chain;
    int fields;
    int fabric;

    if (!$value$plusargs("chains=%s", table_path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL scan_shift_tb: +chains=FILE and +cycles=N are required");
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("FAIL scan_shift_tb: cannot open %s", table_path);
      $fatal(1);
    end
    for (int row = 0; row < CHAINS; row++) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, length[row], parity[row], fabric);
      if (fields != 4 || chain != row || length[row] < 1 || cycles <= length[row] || cycles > MAX_CYCLES) begin
        $display("FAIL scan_shift_tb: row %0d of %s is not usable for %0d cycles", row, table_path, cycles);
        $fatal(1);
      end
      if (fabric != 0) begin
        clock_name[row] = "fabric_clk";
      end else begin
        clock_name[row] = "core_clk";
      end
    end
    $fclose(file);
  end

  // SHIFT AND COMPARE
  // Each chain gets its own xorshift stream, so a short between two chains
  // shows up as a wrong bit. The pattern bit for edge c is driven 1 ns after
  // the falling edge, and scan_out is sampled 1 ns before edge c, where it
  // shows the bit that entered length cycles earlier.
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  logic expected;

  initial begin
    int total_compared;
    int total_wrong;
    int bad_chains;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    #1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];

      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ parity[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT) begin
              $display("FAIL chain %0d (%s, length %0d): bit %0d, sampled before edge %0d, is %b, expected %b",
                       chain, clock_name[chain], length[chain],
                       cycle - length[chain], cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #7;
    end

    // SUMMARY
    total_compared = 0;
    total_wrong = 0;
    bad_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d %s length %0d inverted %0d: %0d bits compared, %0d wrong",
               chain, clock_name[chain], length[chain], parity[chain],
               compared[chain], wrong[chain]);
      total_compared += compared[chain];
      total_wrong += wrong[chain];
      if (wrong[chain] != 0) begin
        bad_chains++;
      end
    end
    if (total_wrong != 0) begin
      $display("FAIL scan_shift_tb: %0d wrong or unknown bits in %0d chains, %0d bits compared",
               total_wrong, bad_chains, total_compared);
      $fatal(1);
    end
    $display("PASS scan_shift_tb: %0d chains, %0d cycles, %0d bits compared", CHAINS, cycles, total_compared);
    $finish;
  end

endmodule
