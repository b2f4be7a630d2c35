// Bundle acceptance, address generation and bank passes of one engine.
module kc_front_end
  import kc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // BUNDLES
  input  logic                                   bundle_valid,
  output logic                                   bundle_ready,
  input  logic [BUNDLE_BITS-1:0]                 bundle_data,

  // CLAUSE SLOTS
  input  logic                                   issue_valid,
  input  logic [SLOT_BITS-1:0]                   issue_slot,
  input  logic [READS*(ENTRY_BITS+2)-1:0]        issue_map,
  output logic                                   release_valid,
  output logic [SLOT_BITS-1:0]                   release_slot,

  // PASSES
  output logic [BANKS-1:0]                       bank_read_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]         bank_read_row,
  output logic                                   pass_valid,
  output logic                                   pass_last,
  output logic [READS-1:0]                       port_load,
  output logic [READS-1:0][1:0]                  port_bank,
  output logic [READS-1:0]                       port_zero,
  output logic [OPERAND_SELECTS*SELECT_BITS-1:0] pass_select
);

  localparam int MAP_FIELD_BITS = ENTRY_BITS + 2;      // valid, zero, entry
  localparam int MAP_BITS = READS * MAP_FIELD_BITS;
  localparam int SUM_BITS = INDEX_BITS + 1;

  function automatic logic [SLOT_BITS-1:0] following_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(CLAUSE_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // STATE
  logic [SLOT_BITS-1:0]                 accept_slot;   // clause slot of the next bundle
  logic [CLAUSE_SLOTS-1:0]              issued;
  logic [CLAUSE_SLOTS-1:0][MAP_BITS-1:0] slot_map;

  logic [BUNDLE_BITS-1:0]               bundle_q;
  logic [SLOT_BITS-1:0]                 bundle_slot;
  logic [READS-1:0]                     pending;       // all clear when the register is empty

  logic                                 skid_valid;
  logic [BUNDLE_BITS-1:0]               skid_q;
  logic [SLOT_BITS-1:0]                 skid_slot;

  // SLOT MAPS
  for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_map
    logic                map_clk;
    logic [MAP_BITS-1:0] map_q;

    kc_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_valid && issue_slot == SLOT_BITS'(s)),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      map_q <= issue_map;
    end

    assign slot_map[s] = map_q;
  end

  // ADDRESS GENERATION
  logic [MAP_BITS-1:0]                  bundle_map;
  logic [INDEX_BITS-1:0]                index;
  logic [READS-1:0]                     read_zero;
  logic [READS-1:0][1:0]                read_bank;
  logic [READS-1:0][ROW_BITS-1:0]       read_row;

  assign bundle_map = slot_map[bundle_slot];
  assign index = bundle_q[INDEX_LSB +: INDEX_BITS];

  for (genvar r = 0; r < READS; r++) begin : g_read
    logic [READ_FIELD_BITS-1:0] field;
    logic [OFFSET_BITS-1:0]     offset;
    logic [1:0]                 window;
    logic                       relative;
    logic                       valid;
    logic [MAP_FIELD_BITS-1:0]  window_map;
    logic [SUM_BITS-1:0]        displacement;
    logic [SUM_BITS-1:0]        sum;
    logic                       in_window;
    logic [ADDR_BITS-1:0]       address;

    assign field = bundle_q[READ_FIELD_BITS*r +: READ_FIELD_BITS];
    assign offset = field[OFFSET_BITS-1:0];
    assign window = field[OFFSET_BITS +: 2];
    assign relative = field[OFFSET_BITS+2];
    assign valid = field[OFFSET_BITS+3];
    assign window_map = bundle_map[MAP_FIELD_BITS*window +: MAP_FIELD_BITS];

    // The sum is two's complement, so any bit above the offset marks it outside the window.
    assign displacement = relative ? {index[INDEX_BITS-1], index} : '0;
    assign sum = {{(SUM_BITS-OFFSET_BITS){1'b0}}, offset} + displacement;
    assign in_window = sum[SUM_BITS-1:OFFSET_BITS] == '0;

    assign read_zero[r] = !valid || !window_map[ENTRY_BITS+1] || window_map[ENTRY_BITS] || !in_window;
    assign address = {window_map[ENTRY_BITS-1:0], sum[OFFSET_BITS-1:0]};
    assign read_bank[r] = address[1:0];
    assign read_row[r] = address[ADDR_BITS-1:2];
  end

  // BANK PASSES
  logic [READS-1:0]                     active;
  logic [READS-1:0]                     served;
  logic [READS-1:0]                     remaining;
  logic [BANKS-1:0]                     bank_hit;
  logic [BANKS-1:0][ROW_BITS-1:0]       bank_row;
  logic                                 busy;
  logic                                 free;          // no read left after this pass
  logic                                 finish;

  assign active = pending & ~read_zero;

  // A read is served when its row matches the lowest active read of its bank.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      served[r] = active[r];
      for (int earlier = READS - 1; earlier >= 0; earlier--) begin
        if (earlier < r && active[earlier] && read_bank[earlier] == read_bank[r]) begin
          served[r] = active[r] && read_row[earlier] == read_row[r];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_hit[b] = 1'b0;
      bank_row[b] = read_row[READS-1];
      for (int r = READS - 1; r >= 0; r--) begin
        if (active[r] && read_bank[r] == 2'(b)) begin
          bank_hit[b] = 1'b1;
          bank_row[b] = read_row[r];
        end
      end
    end
  end

  assign remaining = active & ~served;
  assign busy = |pending;
  assign free = remaining == '0;
  assign finish = busy && free;

  // ACCEPTANCE
  logic                                 accept;
  logic                                 load_bundle;
  logic                                 load_skid;
  logic                                 skid_next;
  logic [SLOT_BITS-1:0]                 accept_slot_next;
  logic [CLAUSE_SLOTS-1:0]              issue_hit;
  logic [CLAUSE_SLOTS-1:0]              release_hit;
  logic [CLAUSE_SLOTS-1:0]              slot_open;     // issued, or issuing at this edge
  logic                                 ready_next;
  logic                                 ready_q;

  // Ready falls with the synchronized reset, a cycle before its register is cleared.
  assign bundle_ready = ready_q && !rst;
  assign accept = bundle_valid && bundle_ready;
  assign load_bundle = free && (skid_valid || accept);
  assign load_skid = accept && !free;
  assign skid_next = !free && (skid_valid || accept);
  assign accept_slot_next = (accept && bundle_data[LAST_BIT]) ? following_slot(accept_slot) : accept_slot;

  for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_slot
    assign issue_hit[s] = issue_valid && issue_slot == SLOT_BITS'(s);
    assign release_hit[s] = finish && bundle_q[LAST_BIT] && bundle_slot == SLOT_BITS'(s);
  end

  // Ready leaves out the release, since the slot being released is always one or two
  // slots behind the next bundle's slot and there are at least three.
  // The bundle handshake arrives late, so both candidate slots are looked up first and the
  // handshake only picks between them.
  assign slot_open = issued | issue_hit;
  assign ready_next = !skid_next && ((accept && bundle_data[LAST_BIT]) ? slot_open[following_slot(accept_slot)] : slot_open[accept_slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      pending <= '0;
      accept_slot <= '0;
      issued <= '0;
    end else begin
      ready_q <= ready_next;
      skid_valid <= skid_next;
      pending <= load_bundle ? '1 : remaining;
      accept_slot <= accept_slot_next;
      issued <= (issued & ~release_hit) | issue_hit;
    end
  end

  // BUNDLE AND SKID REGISTERS
  logic bundle_clk;
  logic skid_clk;

  kc_clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (load_bundle),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    bundle_q <= skid_valid ? skid_q : bundle_data;
    bundle_slot <= skid_valid ? skid_slot : accept_slot;
  end

  kc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= bundle_data;
    skid_slot <= accept_slot;
  end

  // PASS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      pass_valid <= busy;
      release_valid <= finish && bundle_q[LAST_BIT];
    end
  end

  // Zero reads load their port on the first pass, the only one in which they are pending.
  always_ff @(posedge clk) begin
    bank_read_enable <= bank_hit;
    bank_read_row <= bank_row;
    pass_last <= free;
    port_load <= served | (pending & read_zero);
    port_bank <= read_bank;
    port_zero <= read_zero;
    pass_select <= bundle_q[SELECT_LSB +: OPERAND_SELECTS*SELECT_BITS];
    release_slot <= bundle_slot;
  end

endmodule
