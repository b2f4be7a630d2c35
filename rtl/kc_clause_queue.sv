// Clause slots, packet register and clause issue of one engine.
module kc_clause_queue
  import kc_pkg::*;
#(
  parameter int WINDOWS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // CLAUSE INTERFACE
  input  logic                                  clause_valid,
  output logic                                  clause_ready,
  input  logic [CLAUSE_BITS-1:0]                clause_data,

  // SEARCH PORT
  output logic [SLOT_BITS-1:0]                  search_slot,
  output logic [WINDOWS-1:0]                    window_active,   // named and not locked yet
  output logic [WINDOWS-1:0][TAG_BITS-1:0]      window_tag,
  input  logic [WINDOWS-1:0]                    window_hit,      // hit and locked at this edge
  input  logic [WINDOWS-1:0]                    window_miss,     // lowest missing window
  input  logic                                  allocate,        // the missing window is allocated
  input  logic [WINDOWS-1:0][ENTRY_BITS-1:0]    window_entry,
  output logic [WINDOWS-1:0]                    window_beyond,   // at or beyond its buffer's size
  output logic                                  size_ready,      // misses may ask the allocator

  // DESCRIPTORS
  output logic [WINDOWS-1:0][BUFFER_BITS-1:0]   lookup_buffer,
  input  logic [WINDOWS-1:0][SIZE_BITS-1:0]     lookup_size,
  input  logic                                  descriptor_write,
  input  logic                                  descriptor_offer,  // a descriptor packet is held
  input  logic [BUFFER_BITS-1:0]                descriptor_buffer,
  input  logic [SIZE_BITS-1:0]                  descriptor_size,

  // PACKET
  output logic                                  packet_valid,      // held, may still wait
  output logic                                  packet_request,
  output logic [1:0]                            packet_type,
  output logic [TAG_BITS-1:0]                   packet_tag,
  output logic [BASE_BITS-1:0]                  packet_base,
  output logic [SIZE_BITS-1:0]                  packet_size,
  input  logic                                  packet_grant,

  // ISSUE
  input  logic [LOCK_ENTRIES-1:0]               entry_resident,
  input  logic [LOCK_ENTRIES-1:0]               entry_zero,
  output logic                                  issue_valid,
  output logic [SLOT_BITS-1:0]                  issue_slot,
  output logic [WINDOWS*(ENTRY_BITS+2)-1:0]     issue_map,

  // RELEASE
  input  logic                                  release_valid,
  input  logic [SLOT_BITS-1:0]                  release_slot
);

  localparam int HEADER_BITS = WINDOWS * WINDOW_FIELD_BITS;
  localparam int PACKET_BITS = DESCRIPTOR_SIZE_LSB + SIZE_BITS;
  localparam int MAP_FIELD_BITS = ENTRY_BITS + 2;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(CLAUSE_SLOTS - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = slot + 1'b1;
    end
  endfunction

  // CLAUSE INTERFACE
  logic clause_ready_q;
  logic transfer;
  logic header_accept;
  logic packet_accept;

  // The port falls with reset at once; the state behind it is cleared by reset anyway.
  assign clause_ready = clause_ready_q && !rst;
  assign transfer = clause_valid && clause_ready_q;
  assign header_accept = transfer && clause_data[1:0] == PACKET_HEADER;
  assign packet_accept = transfer && clause_data[1:0] != PACKET_HEADER;

  // SLOT STATE
  logic [SLOT_BITS-1:0]    accept_pointer_q;
  logic [SLOT_BITS-1:0]    search_pointer_q;
  logic [SLOT_BITS-1:0]    issue_pointer_q;
  logic [CLAUSE_SLOTS-1:0] slot_busy_q;
  logic [CLAUSE_SLOTS-1:0] slot_locked_q;
  logic [CLAUSE_SLOTS-1:0] slot_issued_q;
  logic [CLAUSE_SLOTS-1:0] accept_decode;
  logic [CLAUSE_SLOTS-1:0] done_decode;
  logic [CLAUSE_SLOTS-1:0] issue_decode;
  logic [CLAUSE_SLOTS-1:0] release_decode;
  logic [CLAUSE_SLOTS-1:0] slot_busy_next;
  logic [SLOT_BITS-1:0]    accept_pointer_next;
  logic [SLOT_BITS-1:0]    accept_following;
  logic                    pointer_slot_busy;         // stays busy after this edge
  logic                    following_slot_busy;
  logic                    search_done;
  logic                    issue_fire;

  for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_decode
    assign accept_decode[s] = header_accept && accept_pointer_q == SLOT_BITS'(s);
    assign done_decode[s] = search_done && search_pointer_q == SLOT_BITS'(s);
    assign issue_decode[s] = issue_fire && issue_pointer_q == SLOT_BITS'(s);
    assign release_decode[s] = release_valid && release_slot == SLOT_BITS'(s);
  end

  assign slot_busy_next = (slot_busy_q | accept_decode) & ~release_decode;
  assign accept_pointer_next = header_accept ? next_slot(accept_pointer_q) : accept_pointer_q;

  // The clause handshake arrives late, so ready is worked out for both pointers and the
  // handshake only picks between them. The slot taken at this edge is never the following one.
  assign accept_following = next_slot(accept_pointer_q);
  assign pointer_slot_busy = slot_busy_q[accept_pointer_q] && !release_decode[accept_pointer_q];
  assign following_slot_busy = slot_busy_q[accept_following] && !release_decode[accept_following];

  // HEADERS
  logic [CLAUSE_SLOTS-1:0][HEADER_BITS-1:0] header;

  for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_header
    logic                   gated_clk;
    logic [HEADER_BITS-1:0] header_q;

    kc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept_decode[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      header_q <= clause_data[HEADER_WINDOW_LSB +: HEADER_BITS];
    end

    assign header[s] = header_q;
  end

  // SEARCH REGISTER
  // The header being looked up is copied out of its slot together with the size of each window's
  // buffer, so the compare and the size check start from registers. It is loaded from the next
  // queued slot, or straight from the clause interface when that slot is taken at the same edge.
  logic                                    search_valid_q;
  logic [HEADER_BITS-1:0]                  search_header_q;
  logic [WINDOWS-1:0][SIZE_BITS-1:0]       window_size_q;
  logic                                    size_ready_q;      // sizes loaded for this header
  logic [WINDOWS-1:0]                      window_locked_q;
  logic [WINDOWS-1:0]                      window_valid;
  logic [SLOT_BITS-1:0]                    search_target;
  logic [HEADER_BITS-1:0]                  target_header;
  logic                                    search_queued;
  logic                                    search_arriving;
  logic                                    search_next;
  logic                                    search_load;
  logic [WINDOWS-1:0]                      window_lock;
  logic                                    done_by_hits;
  logic                                    done_by_allocation;
  logic                                    search_clk;
  logic                                    size_clk;

  assign search_target = search_valid_q ? next_slot(search_pointer_q) : search_pointer_q;
  assign target_header = header[search_target];
  assign search_queued = slot_busy_q[search_target] && !slot_locked_q[search_target];
  assign search_arriving = header_accept && accept_pointer_q == search_target;
  assign search_next = search_queued || search_arriving;
  assign search_load = (search_next && !search_valid_q) || (search_next && done_by_hits) || (search_next && done_by_allocation && allocate);

  // The gate opens while a header is waiting or can be taken into the slot looked up next, and
  // the arriving header and the late load decide at the register's input. An enable taken from
  // the clause interface missed the gate's setup, because the gate is clocked well ahead of the
  // registers that the input budget counts from.
  logic search_free;

  assign search_free = !search_valid_q || done_by_hits || (done_by_allocation && allocate);

  kc_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_queued || (clause_ready_q && accept_pointer_q == search_target)),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (search_next && search_free) begin
      if (search_queued) begin
        search_header_q <= target_header;
      end else begin
        search_header_q <= clause_data[HEADER_WINDOW_LSB +: HEADER_BITS];
      end
    end
  end

  assign search_slot = search_pointer_q;

  for (genvar k = 0; k < WINDOWS; k++) begin : g_window
    assign window_valid[k] = search_header_q[k * WINDOW_FIELD_BITS + TAG_BITS];
    assign window_tag[k] = search_header_q[k * WINDOW_FIELD_BITS +: TAG_BITS];
  end

  assign window_active = {WINDOWS{search_valid_q}} & window_valid & ~window_locked_q;
  assign window_lock = window_hit | (window_miss & {WINDOWS{allocate}});

  // The allocation grant arrives last in the cycle, so the header is checked both without it and
  // with its missing window allocated, and the grant only picks between the two.
  assign done_by_hits = search_valid_q && &(~window_valid | window_locked_q | window_hit);
  assign done_by_allocation = search_valid_q && &(~window_valid | window_locked_q | window_hit | window_miss);
  assign search_done = done_by_hits || (done_by_allocation && allocate);

  // WINDOW SIZES
  // Sizes are read for the queued header that loads next, so they are in place when it arrives at
  // the port. A header taken straight from the clause interface gets its sizes one edge later, and
  // until then its misses do not ask the allocator; its hits lock at once. Its arrival therefore
  // neither opens the gate nor loads the sizes, which keeps the clause interface off the size
  // registers. A descriptor write granted at this edge is forwarded into the sizes being loaded
  // and into those kept.
  // A granted packet holds the lookups, so in a write cycle a load can only follow a header with
  // nothing left to lock, and the data select avoids the late allocation grant.
  // The gate opens on the early forms of the three loads. The value for a write cycle comes from
  // registers only, so the late grant picks it last, after the late load of a read cycle.
  logic size_take;
  logic size_renew;
  logic size_write_load;

  assign size_take = !size_ready_q && search_valid_q;
  assign size_renew = (search_load && search_queued) || size_take;
  assign size_write_load = !size_ready_q || (search_queued && (!search_valid_q || &(~window_valid | window_locked_q)));
  assign size_ready = size_ready_q;

  kc_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (search_queued || descriptor_offer || size_take),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  for (genvar k = 0; k < WINDOWS; k++) begin : g_size
    logic [BUFFER_BITS-1:0] search_buffer;
    logic [SIZE_BITS-1:0]   target_size;
    logic [SIZE_BITS-1:0]   search_size;
    logic [SIZE_BITS-1:0]   write_size;
    logic [SIZE_BITS-1:0]   read_size;

    assign search_buffer = search_header_q[k * WINDOW_FIELD_BITS + WINDOW_INDEX_BITS +: BUFFER_BITS];
    assign lookup_buffer[k] = size_ready_q ? target_header[k * WINDOW_FIELD_BITS + WINDOW_INDEX_BITS +: BUFFER_BITS] : search_buffer;
    assign target_size = descriptor_buffer == lookup_buffer[k] ? descriptor_size : lookup_size[k];
    assign search_size = descriptor_buffer == search_buffer ? descriptor_size : window_size_q[k];
    assign write_size = size_write_load ? target_size : search_size;
    assign read_size = size_renew ? lookup_size[k] : window_size_q[k];

    always_ff @(posedge size_clk) begin
      if (descriptor_write) begin
        window_size_q[k] <= write_size;
      end else begin
        window_size_q[k] <= read_size;
      end
    end

    assign window_beyond[k] = SIZE_BITS'(search_header_q[k * WINDOW_FIELD_BITS +: WINDOW_INDEX_BITS]) >= window_size_q[k];
  end

  // SLOT MAPS
  logic [CLAUSE_SLOTS-1:0][WINDOWS-1:0][ENTRY_BITS-1:0] map;

  // A window's entry is written in every cycle it is looked up, whether or not it locks, so the
  // write does not wait for the allocation grant. The value of its locking cycle is the last one.
  for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_map_slot
    for (genvar k = 0; k < WINDOWS; k++) begin : g_map_window
      logic [ENTRY_BITS-1:0] map_q;

      always_ff @(posedge clk) begin
        if (window_active[k] && search_pointer_q == SLOT_BITS'(s)) begin
          map_q <= window_entry[k];
        end
      end

      assign map[s][k] = map_q;
    end
  end

  // PACKET REGISTER
  logic                   packet_valid_q;
  logic                   packet_valid_next;
  logic                   packet_clk;
  logic [PACKET_BITS-1:0] packet_q;

  kc_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_accept),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_q <= clause_data[PACKET_BITS-1:0];
  end

  // A packet waits until every earlier header of its engine has finished locking.
  assign packet_valid = packet_valid_q;
  assign packet_request = packet_valid_q && !search_valid_q && !search_queued;
  assign packet_valid_next = packet_accept || (packet_valid_q && !packet_grant);
  assign packet_type = packet_q[1:0];
  assign packet_tag = {packet_q[PACKET_BUFFER_LSB +: BUFFER_BITS], packet_q[INVALIDATE_WINDOW_LSB +: WINDOW_INDEX_BITS]};
  assign packet_base = packet_q[DESCRIPTOR_BASE_LSB +: BASE_BITS];
  assign packet_size = packet_q[DESCRIPTOR_SIZE_LSB +: SIZE_BITS];

  // ISSUE
  logic [HEADER_BITS-1:0]                 issue_header;
  logic [WINDOWS-1:0][ENTRY_BITS-1:0]     issue_entry;
  logic [WINDOWS-1:0]                     issue_window_valid;
  logic [WINDOWS-1:0]                     issue_window_resident;
  logic [WINDOWS-1:0][MAP_FIELD_BITS-1:0] issue_fields;

  assign issue_header = header[issue_pointer_q];
  assign issue_entry = map[issue_pointer_q];

  for (genvar k = 0; k < WINDOWS; k++) begin : g_issue_window
    assign issue_window_valid[k] = issue_header[k * WINDOW_FIELD_BITS + TAG_BITS];
    assign issue_window_resident[k] = !issue_window_valid[k] || entry_resident[issue_entry[k]];
    assign issue_fields[k][MAP_FIELD_BITS-1] = issue_window_valid[k];
    assign issue_fields[k][ENTRY_BITS] = issue_window_valid[k] && entry_zero[issue_entry[k]];
    assign issue_fields[k][ENTRY_BITS-1:0] = issue_window_valid[k] ? issue_entry[k] : '0;
  end

  assign issue_fire = slot_locked_q[issue_pointer_q] && !slot_issued_q[issue_pointer_q] && &issue_window_resident;

  // Issue is decided from registered state and shown in the same cycle, so the front end takes
  // the slot map at the edge that retires the clause from the issue pointer.
  assign issue_valid = issue_fire;
  assign issue_slot = issue_pointer_q;
  assign issue_map = issue_fields;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      clause_ready_q <= 1'b0;
      accept_pointer_q <= '0;
      search_pointer_q <= '0;
      search_valid_q <= 1'b0;
      size_ready_q <= 1'b0;
      issue_pointer_q <= '0;
      slot_busy_q <= '0;
      slot_locked_q <= '0;
      slot_issued_q <= '0;
      window_locked_q <= '0;
      packet_valid_q <= 1'b0;
    end else begin
      clause_ready_q <= !(header_accept ? following_slot_busy : pointer_slot_busy) && !packet_valid_next;
      accept_pointer_q <= accept_pointer_next;
      if (!search_valid_q || search_done) begin
        search_valid_q <= search_next;
      end
      if (search_load) begin
        size_ready_q <= search_queued && size_ready_q;
      end else if (size_take) begin
        size_ready_q <= 1'b1;
      end
      if (search_done) begin
        search_pointer_q <= search_target;
      end
      if (issue_fire) begin
        issue_pointer_q <= next_slot(issue_pointer_q);
      end
      slot_busy_q <= slot_busy_next;
      slot_locked_q <= (slot_locked_q & ~accept_decode) | done_decode;
      slot_issued_q <= (slot_issued_q & ~accept_decode) | issue_decode;
      if (!search_valid_q || search_done) begin
        window_locked_q <= '0;
      end else begin
        window_locked_q <= window_locked_q | window_lock;
      end
      packet_valid_q <= packet_valid_next;
    end
  end

endmodule
