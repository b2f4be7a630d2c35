// Lock table shared by both engines, with their clause queues, search ports and allocator.
module kc_lock_table
  import kc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,

  // CLAUSE INTERFACES
  input  logic [1:0]                                 clause_valid,
  output logic [1:0]                                 clause_ready,
  input  logic [1:0][CLAUSE_BITS-1:0]                clause_data,

  // FRONT ENDS
  output logic [1:0]                                 issue_valid,
  output logic [1:0][SLOT_BITS-1:0]                  issue_slot,
  output logic [1:0][4*(ENTRY_BITS+2)-1:0]           issue_map,
  input  logic [1:0]                                 release_valid,
  input  logic [1:0][SLOT_BITS-1:0]                  release_slot,

  // REFILL
  output logic                                       fill_request_valid,
  input  logic                                       fill_request_ready,
  output logic [ENTRY_BITS-1:0]                      fill_request_entry,
  output logic [WINDOW_ADDR_BITS-1:0]                fill_request_address,
  input  logic                                       fill_done_valid,
  input  logic [ENTRY_BITS-1:0]                      fill_done_entry,
  input  logic                                       fill_done_error
);

  localparam int WINDOWS = 4;
  localparam int LOCK_BITS = 2 * CLAUSE_SLOTS;         // engine e, slot s at e * CLAUSE_SLOTS + s

  // ENTRY STATE
  logic [LOCK_ENTRIES-1:0][TAG_BITS-1:0]  entry_tag;
  logic [LOCK_ENTRIES-1:0]                entry_used_q;
  logic [LOCK_ENTRIES-1:0]                entry_filling_q;
  logic [LOCK_ENTRIES-1:0]                entry_stale_q;
  logic [LOCK_ENTRIES-1:0]                entry_zero_q;
  logic [LOCK_ENTRIES-1:0][LOCK_BITS-1:0] entry_lock_q;
  logic [LOCK_ENTRIES-1:0]                entry_live;
  logic [LOCK_ENTRIES-1:0]                entry_resident;
  logic [LOCK_ENTRIES-1:0]                entry_locked;

  assign entry_live = entry_used_q & ~entry_stale_q;
  assign entry_resident = entry_used_q & ~entry_filling_q;

  for (genvar i = 0; i < LOCK_ENTRIES; i++) begin : g_locked
    assign entry_locked[i] = |entry_lock_q[i];
  end

  // CLAUSE QUEUES
  logic [1:0][SLOT_BITS-1:0]                     search_slot;
  logic [1:0][WINDOWS-1:0]                       window_active;
  logic [1:0][WINDOWS-1:0][TAG_BITS-1:0]         window_tag;
  logic [1:0][WINDOWS-1:0]                       window_hit_lock;
  logic [1:0][WINDOWS-1:0]                       lowest_miss;
  logic [1:0]                                    engine_allocation;
  logic [1:0][WINDOWS-1:0][ENTRY_BITS-1:0]       window_entry;
  logic [1:0]                                    packet_valid;
  logic [1:0]                                    packet_request;
  logic [1:0][1:0]                               packet_type;
  logic [1:0][TAG_BITS-1:0]                      packet_tag;
  logic [1:0][BASE_BITS-1:0]                     packet_base;
  logic [1:0][SIZE_BITS-1:0]                     packet_size;
  logic [1:0]                                    packet_grant;
  logic [1:0][WINDOWS-1:0]                       window_beyond;
  logic [1:0]                                    size_ready;
  logic [1:0][WINDOWS-1:0][BUFFER_BITS-1:0]      lookup_buffer;
  logic [1:0][WINDOWS-1:0][SIZE_BITS-1:0]        lookup_size;
  logic                                          descriptor_write;
  logic                                          descriptor_held;
  logic [BUFFERS-1:0]                            descriptor_offer;
  logic [TAG_BITS-1:0]                           selected_tag;
  logic [SIZE_BITS-1:0]                          selected_size;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    kc_clause_queue #(
      .WINDOWS (WINDOWS)
    ) u_queue (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .clause_valid      (clause_valid[e]),
      .clause_ready      (clause_ready[e]),
      .clause_data       (clause_data[e]),
      .search_slot       (search_slot[e]),
      .window_active     (window_active[e]),
      .window_tag        (window_tag[e]),
      .window_hit        (window_hit_lock[e]),
      .window_miss       (lowest_miss[e]),
      .allocate          (engine_allocation[e]),
      .window_entry      (window_entry[e]),
      .window_beyond     (window_beyond[e]),
      .size_ready        (size_ready[e]),
      .lookup_buffer     (lookup_buffer[e]),
      .lookup_size       (lookup_size[e]),
      .descriptor_write  (descriptor_write),
      .descriptor_offer  (descriptor_held),
      .descriptor_buffer (selected_tag[TAG_BITS-1:WINDOW_INDEX_BITS]),
      .descriptor_size   (selected_size),
      .packet_valid      (packet_valid[e]),
      .packet_request    (packet_request[e]),
      .packet_type       (packet_type[e]),
      .packet_tag        (packet_tag[e]),
      .packet_base       (packet_base[e]),
      .packet_size       (packet_size[e]),
      .packet_grant      (packet_grant[e]),
      .entry_resident    (entry_resident),
      .entry_zero        (entry_zero_q),
      .issue_valid       (issue_valid[e]),
      .issue_slot        (issue_slot[e]),
      .issue_map         (issue_map[e]),
      .release_valid     (release_valid[e]),
      .release_slot      (release_slot[e])
    );
  end

  // SEARCH PORTS
  logic [1:0][WINDOWS-1:0][LOCK_ENTRIES-1:0] window_hit;
  logic [1:0][WINDOWS-1:0]                   window_hit_any;
  logic [1:0][WINDOWS-1:0][ENTRY_BITS-1:0]   window_hit_entry;

  for (genvar e = 0; e < 2; e++) begin : g_search
    kc_search_port #(
      .WINDOWS (WINDOWS)
    ) u_search (
      .entry_tag        (entry_tag),
      .entry_live       (entry_live),
      .window_active    (window_active[e]),
      .window_tag       (window_tag[e]),
      .window_hit       (window_hit[e]),
      .window_hit_any   (window_hit_any[e]),
      .window_hit_entry (window_hit_entry[e])
    );
  end

  // DESCRIPTORS
  logic [TAG_BITS-1:0]           allocation_tag;
  logic [BASE_BITS-1:0]          allocation_base;
  logic [TAG_BITS-1:0]           request_tag_q;
  logic                          request_valid_q;
  logic                          request_pending_q;       // base not loaded yet
  logic                          packet_engine;
  logic [BASE_BITS-1:0]          selected_base;

  kc_descriptor_table #(
    .LOOKUPS (2 * WINDOWS)
  ) u_descriptors (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_enable  (descriptor_write),
    .write_offer   (descriptor_offer),
    .write_buffer  (selected_tag[TAG_BITS-1:WINDOW_INDEX_BITS]),
    .write_base    (selected_base),
    .write_size    (selected_size),
    .lookup_buffer (lookup_buffer),
    .lookup_size   (lookup_size),
    .base_buffer   (request_tag_q[TAG_BITS-1:WINDOW_INDEX_BITS]),
    .base          (allocation_base)
  );

  // MISSES
  logic [1:0][WINDOWS-1:0]   window_miss;
  logic [1:0]                allocation_request;
  logic [1:0][TAG_BITS-1:0]  miss_tag;
  logic [1:0]                miss_beyond;

  for (genvar e = 0; e < 2; e++) begin : g_miss
    assign window_miss[e] = window_active[e] & ~window_hit_any[e];
    assign allocation_request[e] = |window_miss[e] && size_ready[e];

    always_comb begin
      logic earlier;
      earlier = 1'b0;
      for (int k = 0; k < WINDOWS; k++) begin
        lowest_miss[e][k] = window_miss[e][k] && !earlier;
        earlier = earlier || window_miss[e][k];
      end
    end

    logic [TAG_BITS-1:0] tag;

    always_comb begin
      tag = '0;
      for (int k = 0; k < WINDOWS; k++) begin
        tag = tag | (lowest_miss[e][k] ? window_tag[e][k] : '0);
      end
    end

    assign miss_tag[e] = tag;

    assign miss_beyond[e] = |(lowest_miss[e] & window_beyond[e]);
  end

  // ARBITER
  // Allocations and packets of both engines share one grant a cycle. Priority passes to the
  // other engine after every cycle in which both ask, starting with engine 0 after reset. A miss
  // asks only in a cycle in which it can allocate, so a turn is never spent on a miss that would
  // have to wait for a victim or for the fill request register.
  logic [1:0] allocation_ready;
  logic [1:0] request;
  logic [1:0] grant;
  logic       priority_q;                             // engine 1 goes first
  logic       packet_granted;
  logic       allocation_engine;
  logic       allocation_beyond;
  logic       request_space;
  logic       allocation;
  logic       fetch;
  logic       victim_found;
  logic [LOCK_ENTRIES-1:0] victim;
  logic [ENTRY_BITS-1:0]   victim_entry;

  assign request = allocation_ready | packet_request;
  assign grant[0] = request[0] && (!request[1] || !priority_q);
  assign grant[1] = request[1] && (!request[0] || priority_q);
  assign packet_grant = grant & packet_request;
  assign packet_granted = |packet_grant;
  assign allocation_engine = grant[1];
  assign allocation_tag = allocation_engine ? miss_tag[1] : miss_tag[0];
  assign allocation_beyond = allocation_engine ? miss_beyond[1] : miss_beyond[0];

  // A miss needs a victim, and room in the fill request register when its window has to be
  // fetched. The register loads the burst address in the cycle after a fetch, so a fetching miss
  // can allocate at most every second cycle.
  assign request_space = !request_valid_q || (fill_request_valid && fill_request_ready);
  for (genvar e = 0; e < 2; e++) begin : g_allocation
    assign allocation_ready[e] = allocation_request[e] && victim_found && (miss_beyond[e] || request_space);
    assign engine_allocation[e] = grant[e] && allocation_ready[e];
  end

  assign allocation = |engine_allocation;
  assign fetch = allocation && !allocation_beyond;

  // ALLOCATION OFFER
  // Clock gates written by an allocation open on this superset, taken from registered state: an
  // engine with sizes loaded has a window left to lock, and the entry is the lowest free one or,
  // with none free, a resident entry that is neither stale nor locked. The exact write then
  // selects between the new value and the one held, because it comes too late for the gate's setup.
  logic                    allocation_offer;
  logic [LOCK_ENTRIES-1:0] lowest_free;
  logic [LOCK_ENTRIES-1:0] victim_offer;

  assign allocation_offer = (size_ready[0] && |window_active[0]) || (size_ready[1] && |window_active[1]);

  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < LOCK_ENTRIES; i++) begin
      lowest_free[i] = !entry_used_q[i] && !below;
      below = below || !entry_used_q[i];
    end
  end

  assign victim_offer = &entry_used_q ? entry_resident & ~entry_stale_q & ~entry_locked : lowest_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_q <= 1'b0;
    end else if (&request) begin
      priority_q <= !priority_q;
    end
  end

  // STARVED ENGINES
  // An engine whose miss found no victim in the last cycle keeps the other engine's hits from
  // locking. The other engine's locked clauses then run and release, and since the two clauses at
  // the search ports hold at most six locks, an entry becomes allocatable. Without this, one
  // engine's overlapping clauses can lock every released entry again and hold off the other
  // engine's miss for as long as they keep coming.
  logic [1:0] starved_q;
  logic [1:0] lock_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      starved_q <= '0;
    end else begin
      starved_q <= allocation_request & ~{2{victim_found}};
    end
  end

  assign lock_allowed[0] = !starved_q[1];
  assign lock_allowed[1] = !starved_q[0];

  // LOCKS FROM THE SEARCH PORTS
  // A granted packet holds both search ports, so no hit takes effect in its cycle.
  logic [1:0][LOCK_ENTRIES-1:0] entry_hit;
  logic [LOCK_ENTRIES-1:0]      entry_hit_now;

  for (genvar e = 0; e < 2; e++) begin : g_lock
    for (genvar k = 0; k < WINDOWS; k++) begin : g_window
      assign window_hit_lock[e][k] = window_hit_any[e][k] && lock_allowed[e] && !packet_granted;
      assign window_entry[e][k] = window_hit_any[e][k] ? window_hit_entry[e][k] : victim_entry;
    end

    logic [LOCK_ENTRIES-1:0] hit;

    always_comb begin
      hit = '0;
      for (int k = 0; k < WINDOWS; k++) begin
        hit = hit | window_hit[e][k];
      end
    end

    assign entry_hit[e] = hit & {LOCK_ENTRIES{lock_allowed[e]}};
  end

  assign entry_hit_now = entry_hit[0] | entry_hit[1];

  // PACKETS
  // The packet that would win the grant is picked from registered state, so its compare
  // against the tags runs in parallel with the lookups.
  logic [1:0]              selected_type;
  logic                    buffer_packet;
  logic [LOCK_ENTRIES-1:0] packet_match;

  assign packet_engine = packet_request[1] && (!packet_request[0] || priority_q);
  assign selected_type = packet_type[packet_engine];
  assign selected_tag = packet_tag[packet_engine];
  assign selected_base = packet_base[packet_engine];
  assign selected_size = packet_size[packet_engine];
  assign buffer_packet = selected_type != PACKET_INVALIDATE_WINDOW;
  assign descriptor_write = packet_granted && selected_type == PACKET_DESCRIPTOR;

  // DESCRIPTOR OFFER
  // A descriptor gate opens while either engine holds a descriptor packet for its buffer, also
  // while the packet still waits behind its headers, so the enable starts at the packet registers.
  logic [1:0] engine_descriptor;

  assign engine_descriptor[0] = packet_valid[0] && packet_type[0] == PACKET_DESCRIPTOR;
  assign engine_descriptor[1] = packet_valid[1] && packet_type[1] == PACKET_DESCRIPTOR;
  assign descriptor_held = |engine_descriptor;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_descriptor_offer
    logic [1:0] buffer_equal;

    assign buffer_equal[0] = packet_tag[0][TAG_BITS-1:WINDOW_INDEX_BITS] == BUFFER_BITS'(b);
    assign buffer_equal[1] = packet_tag[1][TAG_BITS-1:WINDOW_INDEX_BITS] == BUFFER_BITS'(b);
    assign descriptor_offer[b] = |(engine_descriptor & buffer_equal);
  end

  for (genvar i = 0; i < LOCK_ENTRIES; i++) begin : g_match
    logic buffer_equal;
    logic index_equal;

    assign buffer_equal = entry_tag[i][TAG_BITS-1:WINDOW_INDEX_BITS] == selected_tag[TAG_BITS-1:WINDOW_INDEX_BITS];
    assign index_equal = entry_tag[i][WINDOW_INDEX_BITS-1:0] == selected_tag[WINDOW_INDEX_BITS-1:0];
    assign packet_match[i] = packet_granted && entry_used_q[i] && buffer_equal && (buffer_packet || index_equal);
  end

  // RELEASE
  logic [LOCK_BITS-1:0]    release_mask;
  logic [LOCK_ENTRIES-1:0] entry_stamp;

  for (genvar e = 0; e < 2; e++) begin : g_release
    for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_slot
      assign release_mask[e * CLAUSE_SLOTS + s] = release_valid[e] && release_slot[e] == SLOT_BITS'(s);
    end
  end

  logic [LOCK_ENTRIES-1:0] entry_unlocked_next;

  for (genvar i = 0; i < LOCK_ENTRIES; i++) begin : g_stamp
    assign entry_unlocked_next[i] = !(|(entry_lock_q[i] & ~release_mask));
    assign entry_stamp[i] = entry_locked[i] && entry_unlocked_next[i];
  end

  // VICTIM
  logic [LOCK_ENTRIES-1:0] entry_candidate;

  assign entry_candidate = entry_resident & ~entry_stale_q & ~entry_locked & ~entry_hit_now;

  kc_victim_select u_victim (
    .clk             (clk),
    .scan_en         (scan_en),
    .entry_free      (~entry_used_q),
    .entry_candidate (entry_candidate),
    .entry_stamp     (entry_stamp),
    .victim_found    (victim_found),
    .victim          (victim),
    .victim_entry    (victim_entry)
  );

  // TABLE UPDATE
  logic [LOCK_BITS-1:0]              allocation_lock;
  logic [LOCK_ENTRIES-1:0]           entry_write;
  logic [LOCK_ENTRIES-1:0]           entry_retire;
  logic [LOCK_ENTRIES-1:0]           entry_fill_done;
  logic [LOCK_ENTRIES-1:0][LOCK_BITS-1:0] entry_hit_lock;

  for (genvar e = 0; e < 2; e++) begin : g_allocation_lock
    for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_slot
      assign allocation_lock[e * CLAUSE_SLOTS + s] = allocation_engine == 1'(e) && search_slot[e] == SLOT_BITS'(s);
    end
  end

  for (genvar i = 0; i < LOCK_ENTRIES; i++) begin : g_entry
    logic                gated_clk;
    logic [TAG_BITS-1:0] tag_q;

    assign entry_write[i] = allocation && victim[i];
    assign entry_fill_done[i] = fill_done_valid && fill_done_entry == ENTRY_BITS'(i) && entry_filling_q[i];
    // A stale entry is freed at the edge after which no clause holds it and its burst has ended.
    // Neither a hit nor an allocation can lock it in that cycle.
    assign entry_retire[i] = (entry_stale_q[i] || packet_match[i]) && (!entry_filling_q[i] || entry_fill_done[i]) && entry_unlocked_next[i];

    for (genvar e = 0; e < 2; e++) begin : g_engine
      for (genvar s = 0; s < CLAUSE_SLOTS; s++) begin : g_slot
        assign entry_hit_lock[i][e * CLAUSE_SLOTS + s] = entry_hit[e][i] && !packet_granted && search_slot[e] == SLOT_BITS'(s);
      end
    end

    kc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocation_offer && victim_offer[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (entry_write[i]) begin
        tag_q <= allocation_tag;
      end
    end

    assign entry_tag[i] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_used_q <= '0;
      entry_lock_q <= '0;
    end else begin
      for (int i = 0; i < LOCK_ENTRIES; i++) begin
        if (entry_write[i]) begin
          entry_used_q[i] <= 1'b1;
          entry_lock_q[i] <= allocation_lock;
        end else begin
          if (entry_retire[i]) begin
            entry_used_q[i] <= 1'b0;
          end
          entry_lock_q[i] <= (entry_lock_q[i] & ~release_mask) | entry_hit_lock[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOCK_ENTRIES; i++) begin
      if (entry_write[i]) begin
        entry_filling_q[i] <= !allocation_beyond;
        entry_stale_q[i] <= 1'b0;
        entry_zero_q[i] <= allocation_beyond;
      end else begin
        if (entry_fill_done[i]) begin
          entry_filling_q[i] <= 1'b0;
        end
        if (entry_fill_done[i] && fill_done_error) begin
          entry_zero_q[i] <= 1'b1;
        end
        if (packet_match[i]) begin
          entry_stale_q[i] <= 1'b1;
        end
      end
    end
  end

  // FILL REQUEST
  // The request register takes the entry and window at the allocation and the window's burst
  // address one edge later, off the allocation path. No descriptor write can be granted in the allocation's own cycle, so
  // the base read in the next cycle is the one seen by the allocation.
  logic                          request_clk;
  logic                          base_clk;
  logic [ENTRY_BITS-1:0]         request_entry_q;
  logic [WINDOW_ADDR_BITS-1:0]   request_window_q;

  kc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocation_offer),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (fetch) begin
      request_entry_q <= victim_entry;
      request_tag_q <= allocation_tag;
    end
  end

  kc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (request_pending_q),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    request_window_q <= WINDOW_ADDR_BITS'(allocation_base + BASE_BITS'(request_tag_q[WINDOW_INDEX_BITS-1:0]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      request_pending_q <= 1'b0;
    end else begin
      if (fetch) begin
        request_valid_q <= 1'b1;
      end else if (fill_request_valid && fill_request_ready) begin
        request_valid_q <= 1'b0;
      end
      request_pending_q <= fetch;
    end
  end

  assign fill_request_valid = request_valid_q && !request_pending_q;
  assign fill_request_entry = request_entry_q;
  assign fill_request_address = request_window_q;

endmodule
