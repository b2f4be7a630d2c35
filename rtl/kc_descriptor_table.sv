// Base and size of the sixteen constant buffers.
module kc_descriptor_table
  import kc_pkg::*;
#(
  parameter int LOOKUPS = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // WRITE
  input  logic                                write_enable,
  input  logic [BUFFERS-1:0]                  write_offer,     // a held packet may write the buffer
  input  logic [BUFFER_BITS-1:0]              write_buffer,
  input  logic [BASE_BITS-1:0]                write_base,
  input  logic [SIZE_BITS-1:0]                write_size,

  // SIZE LOOKUP
  input  logic [LOOKUPS-1:0][BUFFER_BITS-1:0] lookup_buffer,
  output logic [LOOKUPS-1:0][SIZE_BITS-1:0]   lookup_size,

  // BASE
  input  logic [BUFFER_BITS-1:0]              base_buffer,
  output logic [BASE_BITS-1:0]                base
);

  logic [BUFFERS-1:0][BASE_BITS-1:0] base_table;
  logic [BUFFERS-1:0][SIZE_BITS-1:0] size_table;

  // DESCRIPTORS
  // The base needs no reset: with a size of 0 every window is beyond its buffer and is never fetched.
  // The gate opens on the offer, which comes from the packet registers, and the grant only selects
  // between the new value and the one held, because the grant is too late for the gate's setup.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic                 load;
    logic                 offer;
    logic                 gated_clk;
    logic [BASE_BITS-1:0] base_q;
    logic [SIZE_BITS-1:0] size_q;

    assign load = rst || (write_enable && write_buffer == BUFFER_BITS'(b));
    assign offer = rst || write_offer[b];

    kc_clock_gate u_gate (
      .clk         (clk),
      .enable      (offer),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        base_q <= write_base;
      end
      if (rst) begin
        size_q <= '0;
      end else if (load) begin
        size_q <= write_size;
      end
    end

    assign base_table[b] = base_q;
    assign size_table[b] = size_q;
  end

  // SIZE LOOKUP
  for (genvar k = 0; k < LOOKUPS; k++) begin : g_lookup
    assign lookup_size[k] = size_table[lookup_buffer[k]];
  end

  // BASE
  assign base = base_table[base_buffer];

endmodule
