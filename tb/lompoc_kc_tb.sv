module lompoc_kc_tb;
  import kc_pkg::*;
  import kc_reference::*;

  // CLOCKS
  real  core_period = 1.0;
  real  fabric_period = 1.25;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic test_mode = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial begin
    #0.31;
    forever #(fabric_period / 2.0) fabric_clk = !fabric_clk;
  end

  // RUN SETTINGS
  string   test = "workload";
  int      seed = 1;
  string   l2_mode = "normal";
  longint  cycle_limit = 400000;
  bit      trace = 0;

  // DESIGN
  logic [1:0]                clause_valid = '0;
  logic [1:0]                clause_ready;
  logic [CLAUSE_BITS-1:0]    clause_data [2] = '{default: '0};
  logic [1:0]                bundle_valid = '0;
  logic [1:0]                bundle_ready;
  logic [BUNDLE_BITS-1:0]    bundle_data [2] = '{default: '0};
  logic [OPERAND_BITS-1:0]   operand [2];
  logic [1:0]                operand_valid;
  logic                      axi_arvalid;
  logic                      axi_arready;
  logic [AXI_ADDR_BITS-1:0]  axi_araddr;
  logic [ENTRY_BITS-1:0]     axi_arid;
  logic [7:0]                axi_arlen;
  logic                      axi_rvalid;
  logic                      axi_rready;
  logic [BEAT_DATA_BITS-1:0] axi_rdata;
  logic [ENTRY_BITS-1:0]     axi_rid;
  logic [1:0]                axi_rresp;
  logic                      axi_rlast;
  logic [SCAN_CHAINS-1:0]    scan_out;

  lompoc_kc dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .seq0_clause_valid  (clause_valid[0]),
    .seq0_clause_ready  (clause_ready[0]),
    .seq0_clause_data   (clause_data[0]),
    .seq0_bundle_valid  (bundle_valid[0]),
    .seq0_bundle_ready  (bundle_ready[0]),
    .seq0_bundle_data   (bundle_data[0]),
    .seq1_clause_valid  (clause_valid[1]),
    .seq1_clause_ready  (clause_ready[1]),
    .seq1_clause_data   (clause_data[1]),
    .seq1_bundle_valid  (bundle_valid[1]),
    .seq1_bundle_ready  (bundle_ready[1]),
    .seq1_bundle_data   (bundle_data[1]),
    .alu0_operand       (operand[0]),
    .alu0_operand_valid (operand_valid[0]),
    .alu1_operand       (operand[1]),
    .alu1_operand_valid (operand_valid[1]),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .scan_en            (1'b0),
    .test_mode          (test_mode),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  kc_l2_model l2 (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // MODEL
  kc_image  image;
  kc_model  model;
  kc_random rng;          // the test program
  kc_random drive_rng;    // the sequencer drivers

  // SEQUENCERS
  packet_t clause_queue [2][$];
  bundle_t bundle_queue [2][$];
  bit      clause_offer [2] = '{0, 0};
  bit      bundle_offer [2] = '{0, 0};
  int      clause_gap [2] = '{0, 0};  // percent of cycles with nothing offered
  int      bundle_gap [2] = '{0, 0};
  bit      junk_when_idle = 1;

  // MONITOR STATE
  longint   cycle = 0;
  int       core_low_edges = 0;     // edges seen with the core pin low
  int       core_high_edges = 1000;  // edges since the core pin rose
  bit       core_reset_acted = 0;    // the core outputs are judged from here on
  bit       delivered [2] = '{0, 0};
  operand_t last_operand [2] = '{'0, '0};
  longint   progress_cycle = 0;
  longint   operands_seen = 0;
  longint   bundles_taken = 0;
  longint   packets_taken = 0;
  longint   requests_seen = 0;
  int       max_clean_latency = 0;
  longint   header_edge [2] = '{0, 0};  // latest header taken
  longint   start_edge [2] = '{0, 0};   // first bundle of the latest clause to start
  longint   request_edge [address_t];   // edge at which the monitor handled the event
  longint   end_edge [address_t];

  // workload measurement
  bit       measuring = 0;
  longint   measured_cycles = 0;
  longint   measured_reads = 0;

  // request checks when the table is not modelled
  bit       fetched [address_t];
  longint   fetched_epoch [address_t];
  address_t holder_address [LOCK_ENTRIES] = '{default: '0};
  bit       holder_valid [LOCK_ENTRIES] = '{default: 0};

  // bursts lost in a fabric reset, each asked for again exactly once
  address_t refetch [int];

  // core reset drain
  realtime  core_fall_time = -1000.0;
  realtime  drain_grace = 12.0;
  realtime  drain_end = 0.0;
  bit       old_burst [LOCK_ENTRIES] = '{default: 0};
  int       old_count = 0;
  int       old_candidates [address_t];
  int       old_shown = 0;       // old requests on the port at or after the fall
  realtime  latest_old_shown = 0.0;

  // events held back while a directed case decides the order at the table
  bit                  defer_events = 0;
  l2_event_t deferred [$];

  // REPORTING
  function automatic string operand_difference(operand_t seen, operand_t expected);
    for (int j = 0; j < OPERAND_SELECTS; j++)
      if (seen[CHANNEL_BITS*j +: CHANNEL_BITS] != expected[CHANNEL_BITS*j +: CHANNEL_BITS])
        return $sformatf("operand %0d seen %h expected %h", j, seen[CHANNEL_BITS*j +: CHANNEL_BITS], expected[CHANNEL_BITS*j +: CHANNEL_BITS]);
    return "none";
  endfunction

  // REQUESTS
  function automatic void check_request(l2_event_t ev);
    requests_seen++;
    if (model.exact) begin
      request_t want;
      if (model.entries.expected.size() == 0)
        fail($sformatf("request id %0d address %h at %0t, none expected", ev.id, ev.address, ev.at));
      want = model.entries.expected.pop_front();
      if (want.entry != ev.id || want.address != ev.address)
        fail($sformatf("request id %0d address %h at %0t, expected id %0d address %h", ev.id, ev.address, ev.at, want.entry, want.address));
      model.entries.generation[ev.id] = ev.generation;
    end else begin
      if (!model.candidates.exists(ev.address) || model.candidates[ev.address] <= 0)
        fail($sformatf("request id %0d address %h at %0t names no waiting window", ev.id, ev.address, ev.at));
      // A window beyond its buffer takes an entry without a burst, so its
      // lookup may evict a window unseen at any time until its clause issues.
      if (fetched.exists(ev.address) && fetched[ev.address] && fetched_epoch[ev.address] == model.beyond_lookups
          && model.beyond_open == 0 && !marked(ev.address))
        fail($sformatf("request id %0d address %h at %0t for a window already held", ev.id, ev.address, ev.at));
    end
    if (holder_valid[ev.id])
      fetched[holder_address[ev.id]] = 0;
    holder_valid[ev.id] = 1;
    holder_address[ev.id] = ev.address;
    fetched[ev.address] = !marked(ev.address);
    fetched_epoch[ev.address] = model.beyond_open > 0 ? -1 : model.beyond_lookups;
  endfunction

  // OLD REQUESTS AFTER A CORE RESET
  // At most three old requests may be on the port at or after the fall. With axi_arready high
  // at every edge, one shown at the fall and moves at the second and fourth fabric edges make
  // three, so the fabric side sees the reset before the sixth edge. That edge does not depend
  // on L2, so an old request first sampled after it fails whatever axi_arready did. Both bounds
  // hold at the rated clocks only.
  function automatic void check_old_move(l2_event_t ev);
    realtime after = ev.shown - core_fall_time;
    old_shown++;
    if (after > latest_old_shown)
      latest_old_shown = after;
    if (core_period != 1.0 || fabric_period != 1.25)
      return;
    if (old_shown > 3)
      fail($sformatf("core reset at %0t: %0d old requests shown at or after the fall, the last id %0d address %h at %0t, at most three",
                     core_fall_time, old_shown, ev.id, ev.address, ev.shown));
    if (after > 6 * fabric_period + 0.001)
      fail($sformatf("core reset at %0t: old request id %0d address %h first shown at %0t, %0.3f ns after the fall, past the sixth fabric edge",
                     core_fall_time, ev.id, ev.address, ev.shown, after));
  endfunction

  function automatic void handle_event(l2_event_t ev);
    bit old = 0;
    progress_cycle = cycle;
    if (trace)
      $display("%0d: L2 %s id %0d address %h generation %0d", cycle, ev.kind.name(), ev.id, ev.address, ev.generation);
    case (ev.kind)
      REQUEST: begin
        request_edge[ev.address] = cycle;
        if (ev.shown < core_fall_time + drain_grace) begin
          // shown before the core reset or while it was still reaching the fabric side
          old = 1;
          if (ev.shown >= core_fall_time && !old_burst[ev.id]) begin
            if (!old_candidates.exists(ev.address))
              fail($sformatf("request id %0d address %h shown as the core reset began names no old window", ev.id, ev.address));
            old_burst[ev.id] = 1;
            old_count++;
            check_old_move(ev);
          end
        end else if (old_count > 0 || ev.shown < drain_end) begin
          fail($sformatf("request id %0d address %h shown at %0t before the bursts of the core reset ended (%0d left, last ended at %0t)",
                         ev.id, ev.address, ev.shown, old_count, drain_end));
        end
        if (!old && refetch.exists(ev.id)) begin
          if (refetch[ev.id] != ev.address)
            fail($sformatf("request id %0d address %h after a fabric reset, the lost burst of that entry was for %h", ev.id, ev.address, refetch[ev.id]));
          refetch.delete(ev.id);
        end
        if (!old)
          check_request(ev);
      end
      END: begin
        end_edge[ev.address] = cycle;
        if (old_burst[ev.id]) begin
          old_burst[ev.id] = 0;
          old_count--;
          if (old_count == 0)
            drain_end = ev.at;
        end else if (model.exact) begin
          model.fill_done(ev.id);
        end
      end
      DROPPABLE: begin
        fetched[ev.address] = 0;
      end
      ABANDON: begin
        fetched[ev.address] = 0;
        if (!old_burst[ev.id] && core_rst_n)
          refetch[ev.id] = ev.address;
        if (old_burst[ev.id]) begin
          old_burst[ev.id] = 0;
          old_count--;
          if (old_count == 0)
            drain_end = ev.at;
        end
      end
      default: ;
    endcase
  endfunction

  // PACKET BOOKKEEPING
  // A stale mark takes effect at some point after its packet is taken, and is
  // certain only once a later clause of the same engine has issued. Until
  // then its windows may be fetched again at any time.
  typedef struct {
    int       engine;
    int       clause;
    bit       whole_buffer;
    int       buffer;
    address_t address;
  } mark_t;

  mark_t marks [$];

  function automatic bit marked(address_t a);
    while (marks.size() > 0 && model.started[marks[0].engine] >= marks[0].clause)
      void'(marks.pop_front());
    foreach (marks[i])
      if (model.started[marks[i].engine] < marks[i].clause)
        if (marks[i].whole_buffer ? buffer_of(a) == marks[i].buffer : a == marks[i].address)
          return 1;
    return 0;
  endfunction

  function automatic void note_packet(int e, packet_t packet);
    int buffer = packet[PACKET_BUFFER_LSB +: BUFFER_BITS];
    mark_t m;
    m.engine = e;
    m.clause = model.clause_count[e];
    m.buffer = buffer;
    m.whole_buffer = packet[1:0] != PACKET_INVALIDATE_WINDOW;
    m.address = window_address(model.base[buffer], packet[INVALIDATE_WINDOW_LSB +: WINDOW_INDEX_BITS]);
    if (packet[1:0] == PACKET_HEADER)
      return;
    marks.push_back(m);
    foreach (fetched[a])
      if (m.whole_buffer ? buffer_of(a) == buffer : a == m.address)
        fetched[a] = 0;
  endfunction

  // CORE MONITOR, SCOREBOARD AND DRIVERS
  always @(posedge core_clk) begin
    bit quiet_check;
    bit discard;
    cycle++;

    // reset phase of this edge
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    quiet_check = core_low_edges >= 3 || (core_rst_n && core_high_edges == 0 && core_low_edges >= 2);
    discard = !core_rst_n;

    // The flip-flops power up in any state, so the core outputs are judged
    // only once the first reset has held them low.
    if (quiet_check)
      core_reset_acted = 1;

    // L2 events
    while (l2.events.size() > 0) begin
      automatic l2_event_t ev = l2.events.pop_front();
      if (defer_events && core_rst_n)
        deferred.push_back(ev);
      else
        handle_event(ev);
    end

    // outputs quiet in reset
    if (quiet_check)
      for (int e = 0; e < 2; e++)
        if (clause_ready[e] || bundle_ready[e] || operand_valid[e])
          fail($sformatf("core reset: engine %0d clause_ready %0d bundle_ready %0d operand_valid %0d at edge %0d after the pin fell",
                         e, clause_ready[e], bundle_ready[e], operand_valid[e], core_low_edges));

    // operands
    if (core_reset_acted)
      for (int e = 0; e < 2; e++) begin
        automatic bit due = model.deliveries[e].size() > 0 && model.deliveries[e][0].due == cycle;
        if (model.deliveries[e].size() > 0 && model.deliveries[e][0].due < cycle)
          fail($sformatf("engine %0d bundle %0d overdue", e, model.deliveries[e][0].number));
        if (core_low_edges == 2 && !operand_valid[e] && due) begin
          void'(model.deliveries[e].pop_front());
          due = 0;
        end
        if (operand_valid[e] === 1'b1) begin
          delivery_t d;
          if (!due)
            fail($sformatf("engine %0d operand_valid at edge %0d with no bundle due%s", e, cycle,
                           model.deliveries[e].size() > 0 ? $sformatf(" (next due at %0d)", model.deliveries[e][0].due) : ""));
          d = model.deliveries[e].pop_front();
          if (operand[e] !== d.operand && trace)
            $display("seen     %h\nexpected %h", operand[e], d.operand);
          if (operand[e] !== d.operand)
            fail($sformatf("engine %0d bundle %0d at edge %0d: %s", e, d.number, cycle, operand_difference(operand[e], d.operand)));
          last_operand[e] = operand[e];
          delivered[e] = 1;
          operands_seen++;
          progress_cycle = cycle;
          if (d.replays == 0 && d.latency > max_clean_latency)
            max_clean_latency = d.latency;
          if (measuring)
            measured_reads += d.reads;
        end else begin
          if (operand_valid[e] !== 1'b0)
            fail($sformatf("engine %0d operand_valid is %b", e, operand_valid[e]));
          if (due)
            fail($sformatf("engine %0d bundle %0d due at edge %0d (latency %0d, replays %0d, waited %0d) not delivered",
                           e, model.deliveries[e][0].number, cycle, model.deliveries[e][0].latency,
                           model.deliveries[e][0].replays, model.deliveries[e][0].waited));
          if (delivered[e] && core_low_edges == 0 && operand[e] !== last_operand[e])
            fail($sformatf("engine %0d operand changed at edge %0d while operand_valid was low", e, cycle));
        end
      end
    if (measuring)
      measured_cycles++;

    // ready rules inside a clause
    if (core_rst_n && core_high_edges > 4)
      for (int e = 0; e < 2; e++) begin
        // Ready may rise in the last cycle of a wait, since the skid register
        // empties at the edge that would fill it again.
        if (bundle_ready[e] && model.skid_busy(e, cycle))
          fail($sformatf("engine %0d bundle_ready high at edge %0d while the skid register stays full", e, cycle));
        if (!bundle_ready[e] && !model.skid_busy(e, cycle - 1) && model.next_in_clause(e))
          fail($sformatf("engine %0d bundle_ready low at edge %0d inside an issued clause", e, cycle));
        if (clause_ready[e] && model.slots_taken(e, cycle - 1) >= CLAUSE_SLOTS)
          fail($sformatf("engine %0d clause_ready high at edge %0d with every clause slot taken", e, cycle));
      end

    // clause packets taken
    for (int e = 0; e < 2; e++)
      if (clause_offer[e] && clause_ready[e]) begin
        if (trace)
          $display("%0d: engine %0d packet %h%s%s", cycle, e, clause_queue[e][0], discard ? " discarded" : "",
                   clause_queue[e][0][1:0] == PACKET_HEADER ? $sformatf(" clause %0d", model.clause_count[e]) : "");
        if (!discard) begin
          if (clause_queue[e][0][1:0] == PACKET_HEADER)
            header_edge[e] = cycle;
          model.accept_packet(e, clause_queue[e][0]);
          if (!model.exact)
            note_packet(e, clause_queue[e][0]);
          packets_taken++;
          progress_cycle = cycle;
        end
        void'(clause_queue[e].pop_front());
        clause_offer[e] = 0;
      end

    // bundles taken
    for (int e = 0; e < 2; e++)
      if (bundle_offer[e] && bundle_ready[e]) begin
        if (!discard) begin
          delivery_t d;
          automatic string problem;
          if (!model.next_in_clause(e))
            start_edge[e] = cycle;
          problem = model.accept_bundle(e, bundle_queue[e][0], cycle, d);
          if (problem != "")
            fail($sformatf("engine %0d at edge %0d: %s", e, cycle, problem));
          if (trace)
            $display("%0d: engine %0d bundle %0d clause %0d %h due %0d replays %0d waited %0d", cycle, e, d.number, d.clause, bundle_queue[e][0], d.due, d.replays, d.waited);
          bundles_taken++;
          progress_cycle = cycle;
        end
        void'(bundle_queue[e].pop_front());
        bundle_offer[e] = 0;
      end

    // the sequencer resets with the block
    if (core_low_edges == 2) begin
      for (int e = 0; e < 2; e++) begin
        clause_queue[e].delete();
        bundle_queue[e].delete();
        clause_offer[e] = 0;
        bundle_offer[e] = 0;
        delivered[e] = 0;
      end
      model.core_reset();
      fetched.delete();
      marks.delete();
      foreach (holder_valid[i])
        holder_valid[i] = 0;
      deferred.delete();
    end

    // drive
    for (int e = 0; e < 2; e++) begin
      if (!clause_offer[e] && clause_queue[e].size() > 0 && drive_rng.range(99) >= clause_gap[e])
        clause_offer[e] = 1;
      if (!bundle_offer[e] && bundle_queue[e].size() > 0 && drive_rng.range(99) >= bundle_gap[e])
        bundle_offer[e] = 1;
      clause_valid[e] <= clause_offer[e];
      bundle_valid[e] <= bundle_offer[e];
      if (clause_offer[e])
        clause_data[e] <= clause_queue[e][0];
      else if (junk_when_idle)
        clause_data[e] <= {3{drive_rng.next()}};
      if (bundle_offer[e])
        bundle_data[e] <= bundle_queue[e][0];
      else if (junk_when_idle)
        bundle_data[e] <= {4{drive_rng.next()}};
    end

    if (core_rst_n) begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end

    // watchdog
    if (cycle - progress_cycle > 40000)
      stop($sformatf("no progress for 40000 cycles at edge %0d", cycle));
    if (cycle > cycle_limit)
      stop($sformatf("run limit of %0d cycles reached", cycle_limit));
  end

  // snapshot of the bursts a core reset must drain
  always @(negedge core_rst_n)
    if ($realtime > 0.0) begin
      core_fall_time = $realtime;
      old_count = 0;
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        old_burst[e] = l2.busy[e];
        old_count += l2.busy[e];
      end
      if (axi_arvalid && fabric_rst_n && !old_burst[axi_arid]) begin
        old_burst[axi_arid] = 1;
        old_count++;
      end
      old_candidates = model.candidates;
      old_shown = axi_arvalid && fabric_rst_n;
      latest_old_shown = 0.0;
      refetch.delete();
      drain_end = $realtime;
    end

  // L2 resets with the fabric, so every burst a core reset was draining ends.
  always @(negedge fabric_rst_n)
    if ($realtime > 0.0) begin
      foreach (old_burst[e])
        old_burst[e] = 0;
      if (old_count > 0)
        drain_end = $realtime;
      old_count = 0;
    end

  // HELPERS
  function automatic window_t window(int buffer, int index);
    return '{1'b1, BUFFER_BITS'(buffer), WINDOW_INDEX_BITS'(index)};
  endfunction

  function automatic window_t no_window();
    window_t w = window_t'(rng.next());
    w.valid = 0;
    return w;
  endfunction

  function automatic bit [63:0] junk();
    return {rng.next(), rng.next()};
  endfunction

  function automatic read_t read(int select, int offset, bit relative = 0);
    return '{1'b1, relative, 2'(select), OFFSET_BITS'(offset)};
  endfunction

  function automatic read_t no_read();
    read_t r = read_t'(rng.next());
    r.valid = 0;
    return r;
  endfunction

  function automatic bundle_t bundle_of(read_t r0, read_t r1, read_t r2, read_t r3, int index = 0, bit last = 1);
    read_t    reads [4];
    bit [3:0] selects [15];
    reads = '{r0, r1, r2, r3};
    foreach (selects[j])
      selects[j] = 4'(rng.next());
    return make_bundle(reads, index, selects, last);
  endfunction

  // Reads in four different banks, some of them relative, so no replay.
  function automatic bundle_t clean_bundle(bit last, int slots = 4);
    read_t    reads [4];
    bit [3:0] selects [15];
    int       banks [$] = '{0, 1, 2, 3};
    int       index = rng.range(16) - 8;
    banks.shuffle();
    for (int r = 0; r < READS; r++) begin
      int target = 4 * rng.range(WINDOW_CONSTANTS / 4 - 1) + banks[r];
      int select = rng.range(slots - 1);
      int offset = target - index;
      if (rng.range(99) < 30 && offset >= 0 && offset < WINDOW_CONSTANTS)
        reads[r] = read(select, offset, 1);
      else
        reads[r] = read(select, target);
    end
    foreach (selects[j])
      selects[j] = 4'(rng.next());
    return make_bundle(reads, index, selects, last);
  endfunction

  function automatic bundle_t random_bundle(bit last);
    read_t    reads [4];
    bit [3:0] selects [15];
    int       index;
    case (rng.range(9))
      0:       index = rng.range(255) - 128;
      1:       index = 0;
      default: index = rng.range(24) - 12;
    endcase
    for (int r = 0; r < READS; r++) begin
      reads[r] = read_t'(rng.next());
      reads[r].valid = rng.range(99) < 85;
      reads[r].relative = rng.range(99) < 30;
    end
    foreach (selects[j])
      selects[j] = 4'(rng.next());
    return make_bundle(reads, index, selects, last);
  endfunction

  task automatic send(int e, packet_t packet);
    clause_queue[e].push_back(packet);
  endtask

  task automatic send_bundle(int e, bundle_t bundle);
    bundle_queue[e].push_back(bundle);
  endtask

  task automatic send_header(int e, window_t w0, window_t w1 = no_window(), window_t w2 = no_window(), window_t w3 = no_window());
    window_t windows [4];
    windows = '{w0, w1, w2, w3};
    send(e, header_packet(windows));
  endtask

  // Bundles of one clause: clean ones at full rate, random ones otherwise.
  task automatic send_bundles(int e, int count, bit clean = 0);
    for (int i = 0; i < count; i++)
      send_bundle(e, clean ? clean_bundle(i == count - 1) : random_bundle(i == count - 1));
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit engines_idle();
    for (int e = 0; e < 2; e++)
      if (clause_queue[e].size() > 0 || bundle_queue[e].size() > 0 || model.deliveries[e].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_idle();
    return engines_idle() && l2.bursts.size() == 0 && !axi_arvalid && l2.events.size() == 0;
  endfunction

  task automatic wait_idle(int settle = 24);
    int still = 0;
    longint start = cycle;
    while (still < settle) begin
      @(posedge core_clk);
      still = all_idle() ? still + 1 : 0;
      if (cycle - start > 30000 && trace)
        for (int e = 0; e < 2; e++)
          foreach (model.clauses[e][i])
            for (int k = 0; k < 4; k++)
              if (model.clauses[e][i].named[k])
                $display("engine %0d clause %0d slot %0d window %0d %0d address %h%s", e, model.clauses[e][i].number, k,
                         model.clauses[e][i].tag[k][TAG_BITS-1 -: BUFFER_BITS], model.clauses[e][i].tag[k][WINDOW_INDEX_BITS-1:0],
                         model.clauses[e][i].address[k], model.clauses[e][i].beyond[k] ? " beyond" : "");
      if (cycle - start > 30000)
        stop($sformatf("not idle after 30000 cycles (packets %0d %0d, bundles %0d %0d, clauses %0d %0d, due %0d %0d, bursts %0d, clause_ready %b, bundle_ready %b)",
                       clause_queue[0].size(), clause_queue[1].size(), bundle_queue[0].size(), bundle_queue[1].size(),
                       model.clauses[0].size(), model.clauses[1].size(),
                       model.deliveries[0].size(), model.deliveries[1].size(), l2.bursts.size(), clause_ready, bundle_ready));
    end
    if (model.exact && !defer_events && model.entries.expected.size() > 0)
      fail($sformatf("expected request id %0d address %h never shown",
                     model.entries.expected[0].entry, model.entries.expected[0].address));
    foreach (refetch[id])
      fail($sformatf("burst of id %0d address %h lost in a fabric reset was never requested again", id, refetch[id]));
  endtask

  task automatic wait_packets_taken();
    while (clause_queue[0].size() > 0 || clause_queue[1].size() > 0)
      @(posedge core_clk);
  endtask

  // A clause with no window issues at its lookup, so its operands show that
  // every earlier packet of the engine has taken effect.
  task automatic fence(int e);
    send_header(e, no_window());
    send_bundle(e, random_bundle(1));
    wait_idle(8);
  endtask

  // RESETS
  task automatic core_reset(int length = 32);
    @(posedge core_clk);
    #(core_period * (0.15 + 0.7 * rng.range(100) / 100.0));
    core_rst_n = 0;
    #(core_period * length);
    core_rst_n = 1;
  endtask

  task automatic fabric_reset(int length = 32, bit at_once = 0);
    if (!at_once) begin
      @(posedge fabric_clk);
      #(fabric_period * (0.15 + 0.7 * rng.range(100) / 100.0));
    end
    fabric_rst_n = 0;
    #(fabric_period * length);
    fabric_rst_n = 1;
  endtask

  task automatic both_resets(int core_length = 32, int fabric_length = 32);
    fork
      core_reset(core_length);
      fabric_reset(fabric_length);
    join
  endtask

  // DESCRIPTORS
  // Buffer b lives in its own 256 MB region so that an address names one buffer.
  longint unsigned bench_base [BUFFERS] = '{default: 0};
  int              bench_size [BUFFERS] = '{default: 0};

  function automatic int buffer_of(address_t a);
    return int'(a >> (20 + WINDOW_BYTES_LOG2)) % BUFFERS;
  endfunction

  function automatic longint unsigned region_base(int buffer);
    return (longint'(buffer) << 20) + 64 * rng.range(255);
  endfunction

  task automatic describe(int e, int buffer, longint unsigned base, int size);
    bench_base[buffer] = base;
    bench_size[buffer] = size;
    send(e, descriptor_packet(buffer, base, size, junk()));
  endtask

  task automatic describe_all(int e, int size = 4096);
    for (int b = 0; b < BUFFERS; b++)
      describe(e, b, region_base(b), size);
    fence(e);
  endtask

  task automatic start_run(int length = 40);
    clause_gap = '{0, 0};
    bundle_gap = '{0, 0};
    if (l2_mode == "fast")
      l2_fast();
    cycles(3);
    fork
      core_reset(length);
      fabric_reset(length);
    join
    cycles(6);
  endtask

  // Exact cases that race the engines hold the table events until the bench
  // has seen which order the block chose.
  task automatic hold_order();
    defer_events = 1;
    model.auto_advance = 0;
  endtask

  function automatic int deferred_requests();
    int count = 0;
    foreach (deferred[i])
      count += deferred[i].kind == REQUEST;
    return count;
  endfunction

  function automatic int first_deferred_id();
    foreach (deferred[i])
      if (deferred[i].kind == REQUEST)
        return deferred[i].id;
    return -1;
  endfunction

  // SHARED TRAFFIC
  // Buffers 0 to 5 and 12 to 15 are read by both engines and described once.
  // Buffers 6 to 8 belong to engine 0 and 9 to 11 to engine 1, and only
  // their owner rewrites them, so every header sees its own engine's order.
  function automatic window_t random_window(int e);
    int pick = rng.range(99);
    if (pick < 66)
      return window(rng.range(5), rng.range(11));
    if (pick < 92)
      return window(6 + 3*e + rng.range(2), rng.range(11));
    case (rng.range(3))
      0:       return window(12, rng.range(3));
      1:       return window(13, rng.range(1));
      2:       return window(14, 4094 + rng.range(1));
      default: return window(15, rng.range(1) ? 4095 : 0);
    endcase
  endfunction

  task automatic describe_shared(int e);
    for (int b = 0; b < BUFFERS; b++)
      describe(e, b, region_base(b), 12);
    describe(e, 12, region_base(12), 0);
    describe(e, 13, region_base(13), 1);
    describe(e, 14, region_base(14), 4095);
    describe(e, 15, region_base(15), 4096);
    fence(e);
  endtask

  task automatic random_header(int e);
    window_t windows [4];
    foreach (windows[k])
      windows[k] = rng.range(99) < 80 ? random_window(e) : no_window();
    // A window is named twice only in the engine's own buffers, which the
    // other engine never marks, so that both slots share one entry.
    if (rng.range(99) < 10) begin
      windows[0] = window(6 + 3*e + rng.range(2), rng.range(11));
      windows[3] = windows[0];
    end
    send(e, header_packet(windows));
  endtask

  task automatic random_packet(int e);
    window_t w = random_window(e);
    case (rng.range(9))
      0, 1, 2, 3, 4: send(e, invalidate_window_packet(w.buffer, w.index, junk()));
      5, 6:          send(e, invalidate_buffer_packet(w.buffer, junk()));
      default: begin
        int buffer = 6 + 3*e + rng.range(2);
        describe(e, buffer, region_base(buffer), 9 + rng.range(3));
      end
    endcase
  endtask

  task automatic random_traffic(int clauses, int max_bundles = 8, int packet_percent = 12);
    for (int c = 0; c < clauses; c++)
      for (int e = 0; e < 2; e++) begin
        if (rng.range(99) < packet_percent)
          random_packet(e);
        random_header(e);
        send_bundles(e, rng.range(max_bundles, 1));
      end
  endtask

  task automatic l2_normal();
    l2.ready_percent = 75;
    l2.latency_min = 2;
    l2.latency_max = 14;
    l2.gap_percent = 10;
    l2.in_order = 0;
  endtask

  task automatic l2_fast();
    l2.ready_percent = 100;
    l2.latency_min = 0;
    l2.latency_max = 2;
    l2.gap_percent = 0;
  endtask

  task automatic l2_slow();
    l2.ready_percent = 20;
    l2.latency_min = 40;
    l2.latency_max = 160;
    l2.gap_percent = 45;
  endtask

  task automatic wait_requests(longint count);
    longint start = cycle;
    while (requests_seen < count) begin
      @(posedge core_clk);
      if (cycle - start > 20000)
        stop("request never shown");
    end
  endtask

  // Pushes at a quarter period past the edge, away from the monitor.
  task automatic after_edges(int count);
    repeat (count) @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  function automatic window_t window_of(tag_t t);
    return window(t[TAG_BITS-1 -: BUFFER_BITS], t[WINDOW_INDEX_BITS-1:0]);
  endfunction

  function automatic window_t resident_window();
    for (int e = LOCK_ENTRIES - 1; e >= 0; e--)
      if (model.entries.state[e] == kc_table::RESIDENT && !model.entries.stale[e] && model.entries.locks[e] == 0)
        return window_of(model.entries.tag[e]);
    fail("no resident window");
    return no_window();
  endfunction

  // A single-window clause read at a few offsets, run to completion.
  task automatic touch(int e, window_t w, int bundles = 1);
    send_header(e, w);
    for (int i = 0; i < bundles; i++)
      send_bundle(e, bundle_of(read(0, rng.range(15)), read(0, 5), read(0, 10), read(0, 15), 0, i == bundles - 1));
  endtask

  // Releases of the two engines are kept apart, so the order in which their
  // entries were released is known.
  task automatic finish_both(int bundles = 1);
    send_bundles(0, bundles, 1);
    wait_idle(4);
    send_bundles(1, bundles, 1);
    wait_idle(4);
  endtask

  // Settles an exact case that raced the engines: the list gives the engine
  // of each packet in the order the table took them, and engine + 2 stands
  // for one allocation of that engine's header.
  task automatic settle(int order [$]);
    defer_events = 0;
    foreach (order[i])
      if (!model.step(order[i] % 2, order[i] >= 2))
        fail($sformatf("settle: engine %0d has no packet to take", order[i] % 2));
    model.auto_advance = 1;
    while (deferred.size() > 0)
      handle_event(deferred.pop_front());
    model.advance();
    if (model.entries.expected.size() > 0)
      fail($sformatf("expected request id %0d address %h never shown",
                     model.entries.expected[0].entry, model.entries.expected[0].address));
  endtask

  // WORKLOAD
  task automatic test_workload();
    window_t pool [$];
    junk_when_idle = 0;
    model.exact = 1;
    start_run();
    describe_all(0);

    // warm-up makes one window resident for every entry
    for (int b = 0; b < LOCK_ENTRIES / 4; b++)
      for (int i = 0; i < 4; i++)
        pool.push_back(window(2*b % BUFFERS + 1, 3*i + b));
    for (int c = 0; c < LOCK_ENTRIES / 4; c++) begin
      send_header(c % 2, pool[4*c], pool[4*c + 1], pool[4*c + 2], pool[4*c + 3]);
      send_bundles(c % 2, 4, 1);
      wait_idle(4);
    end

    // long clauses, then short ones, both engines at full rate
    for (int phase = 0; phase < 2; phase++) begin
      longint reads_before = measured_reads;
      longint cycles_before = measured_cycles;
      for (int e = 0; e < 2; e++)
        for (int c = 0; c < (phase ? 900 : 48); c++) begin
          send_header(e, pool[rng.range(LOCK_ENTRIES - 1)], pool[rng.range(LOCK_ENTRIES - 1)],
                      pool[rng.range(LOCK_ENTRIES - 1)], pool[rng.range(LOCK_ENTRIES - 1)]);
          send_bundles(e, phase ? rng.range(4, 1) : rng.range(64, 32), 1);
        end
      while (!(operand_valid[0] && operand_valid[1]))
        @(posedge core_clk);
      after_edges(16);
      measuring = 1;
      while (bundle_queue[0].size() > 16 && bundle_queue[1].size() > 16)
        @(posedge core_clk);
      #(core_period / 4.0);
      measuring = 0;
      $display("%s clauses: %0d reads over %0d cycles", phase ? "short" : "long",
               measured_reads - reads_before, measured_cycles - cycles_before);
      wait_idle();
    end
    $display("FIGURE reads_per_clock %0.3f", real'(measured_reads) / real'(measured_cycles));
    $display("FIGURE latency_cycles %0d", max_clean_latency);
  endtask

  // CONFLICTS
  task automatic test_conflicts();
    window_t pool [$];
    window_t a, b, c, d;
    model.exact = 1;
    start_run();
    describe_all(0);
    for (int i = 0; i < LOCK_ENTRIES; i++)
      pool.push_back(window(i % 6, i));
    for (int i = 0; i < LOCK_ENTRIES / 4; i++) begin
      send_header(i % 2, pool[4*i], pool[4*i + 1], pool[4*i + 2], pool[4*i + 3]);
      send_bundles(i % 2, 1, 1);
      wait_idle(4);
    end
    a = pool[0];
    b = pool[1];
    c = pool[2];
    d = pool[3];

    // replay counts, merging and relative reads in one clause
    send_header(0, a, b, c, d);
    send_bundle(0, bundle_of(read(0, 0), read(0, 4), read(0, 8), read(0, 12), 0, 0));      // four rows of bank 0
    send_bundle(0, bundle_of(read(0, 5), read(1, 5), read(2, 6), read(3, 7), 0, 0));       // two entries in bank 1
    send_bundle(0, bundle_of(read(0, 3), read(0, 3), read(0, 3), read(0, 3), 0, 0));       // merged
    send_bundle(0, bundle_of(read(0, 3), read(0, 3), read(1, 3), read(1, 7), 0, 0));       // merged pair and a conflict
    send_bundle(0, bundle_of(read(0, WINDOW_CONSTANTS - 1, 1), read(1, WINDOW_CONSTANTS - 2, 1), read(2, 3, 1), read(3, 0), 1, 0));  // one past the end
    send_bundle(0, bundle_of(read(0, 0, 1), read(1, 1, 1), read(2, 0, 1), read(3, 15, 1), -1, 0));                             // one before the start
    send_bundle(0, bundle_of(read(0, 0, 1), read(1, WINDOW_CONSTANTS - 1, 1), read(2, 8, 1), read(3, 2), 127, 0));
    send_bundle(0, bundle_of(read(0, WINDOW_CONSTANTS - 1, 1), read(1, 0, 1), read(2, 4, 1), read(3, 8, 1), -128, 0));
    send_bundle(0, bundle_of(read(0, 12, 1), read(1, 8, 1), read(2, 4, 1), read(3, 0, 1), 3, 0));   // relative conflicts
    send_bundle(0, bundle_of(no_read(), read(1, 1), no_read(), read(1, 5), 0, 0));
    send_bundle(0, bundle_of(read(0, 0), read(1, 4), read(2, 8), read(3, 12), 0, 1));       // one bank, four entries
    wait_idle(4);

    // one window in two slots, an empty slot
    send_header(0, a, no_window(), a, b);
    send_bundle(0, bundle_of(read(0, 6), read(2, 6), read(1, 6), read(3, 6), 0, 0));
    send_bundle(0, bundle_of(read(0, 6), read(2, 10), read(1, 2), read(3, 9), 0, 1));
    wait_idle(4);

    // back-to-back clauses whose last bundles replay, on both engines
    for (int i = 0; i < 40; i++)
      for (int e = 0; e < 2; e++) begin
        int first = 4 * rng.range(LOCK_ENTRIES / 4 - 1);
        send_header(e, pool[first], pool[first + 1], pool[first + 2], pool[first + 3]);
        for (int n = rng.range(2); n > 0; n--)
          send_bundle(e, rng.range(1) ? clean_bundle(0) : random_bundle(0));
        send_bundle(e, bundle_of(read(0, rng.range(3)), read(1, rng.range(3)), read(2, 4 + rng.range(3)), read(3, 8 + rng.range(3)), 0, 1));
      end
    wait_idle(4);

    // conflict-free bundles queued in the skid register
    for (int i = 0; i < 30; i++)
      for (int e = 0; e < 2; e++) begin
        send_header(e, a, b, c, d);
        send_bundle(e, bundle_of(read(0, 1), read(1, 1), read(2, 1), read(3, 1), 0, 0));
        send_bundles(e, rng.range(3, 1), 1);
      end
    wait_idle(4);

    // random bundles at full rate and with gaps
    for (int phase = 0; phase < 2; phase++) begin
      clause_gap = phase ? '{30, 10} : '{0, 0};
      bundle_gap = phase ? '{20, 40} : '{0, 0};
      for (int i = 0; i < 120; i++)
        for (int e = 0; e < 2; e++) begin
          window_t w [4];
          foreach (w[k])
            w[k] = rng.range(9) == 0 ? no_window() : pool[rng.range(23)];
          send(e, header_packet(w));
          send_bundles(e, rng.range(6, 1));
        end
      wait_idle(4);
    end
  endtask

  // TABLE
  task automatic fill_table(int buffer, int first);
    for (int c = 0; c < LOCK_ENTRIES / 4; c++) begin
      send_header(0, window(buffer, first + 4*c), window(buffer, first + 4*c + 1), window(buffer, first + 4*c + 2), window(buffer, first + 4*c + 3));
      send_bundles(0, 1, 1);
      wait_idle(4);
    end
  endtask

  task automatic test_table();
    int fresh = 100;
    int first_engine_clauses = CLAUSE_SLOTS < LOCK_ENTRIES / 4 ? CLAUSE_SLOTS : LOCK_ENTRIES / 4 - 1;
    int release_order [4] = '{LOCK_ENTRIES / 4 - 2, 1, LOCK_ENTRIES / 4 - 1, 0};
    model.exact = 1;
    start_run();
    describe_all(0);
    fill_table(1, 0);

    // hits and misses on the victim inside one header
    for (int order = 0; order < 2; order++) begin
      window_t victim = window_of(model.entries.tag[model.entries.victim()]);
      if (order == 0)
        send_header(0, victim, window(1, fresh++));
      else
        send_header(0, window(1, fresh++), victim);
      send_bundle(0, bundle_of(read(0, 1), read(1, 1), read(0, 7), read(1, 12), 0, 1));
      wait_idle(4);
    end

    // the same across back-to-back headers of one engine
    for (int order = 0; order < 2; order++) begin
      window_t victim = window_of(model.entries.tag[model.entries.victim()]);
      window_t other = window(1, fresh++);
      send_header(0, order ? victim : other);
      send_header(0, order ? other : victim);
      send_bundles(0, 1, 1);
      send_bundles(0, 1, 1);
      wait_idle(4);
    end

    // the same across engines, with the second header up to two cycles apart
    for (int offset = -2; offset <= 2; offset++)
      for (int order = 0; order < 2; order++) begin
        int       victim_entry = model.entries.victim();
        window_t  victim = window_of(model.entries.tag[victim_entry]);
        window_t  other = window(1, fresh++);
        int       first;
        hold_order();
        after_edges(1);
        fork
          begin
            after_edges(offset < 0 ? -offset : 0);
            send_header(0, order ? victim : other);
          end
          begin
            after_edges(offset > 0 ? offset : 0);
            send_header(1, order ? other : victim);
          end
        join
        wait_idle();
        // whichever engine's allocation took the victim went first
        if (order == 0)
          first = first_deferred_id() == victim_entry ? 0 : 1;
        else
          first = first_deferred_id() == victim_entry ? 1 : 0;
        $display("table: %s on engine 0, offset %0d: engine %0d first", order ? "hit" : "miss", offset, first);
        settle('{first, 1 - first});
        finish_both();
      end

    // both engines miss on one window
    for (int offset = -1; offset <= 1; offset++) begin
      window_t w = window(1, fresh++);
      after_edges(1);
      fork
        begin
          after_edges(offset < 0 ? 1 : 0);
          send_header(0, w, window(1, 0));
        end
        begin
          after_edges(offset > 0 ? 1 : 0);
          send_header(1, window(1, 1), w);
        end
      join
      wait_idle();
      finish_both(2);
    end

    // an invalidation or descriptor write against the other engine's lookup
    // A resident window is kept locked by an engine 0 clause, so that no entry
    // becomes free while the two meet.
    for (int offset = -2; offset <= 2; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        window_t  w;
        address_t where;
        int       first;
        if (kind == 2) begin
          describe(0, 9, region_base(9), 64);
          fence(0);
          touch(1, window(9, 3));
          wait_idle(4);
          w = window(9, 3);
        end else if (kind == 0) begin
          w = resident_window();
        end else begin
          w = window(1, fresh);
          fresh++;
        end
        if (kind != 1) begin
          send_header(0, w);
          wait_idle(4);
        end
        where = window_address(bench_base[w.buffer], w.index);
        image.generation_of[where] = image.generation_at(where) + 1;
        hold_order();
        after_edges(1);
        fork
          begin
            after_edges(offset < 0 ? -offset : 0);
            if (kind == 2)
              describe(0, 9, region_base(9), 64);
            else
              send(0, invalidate_window_packet(w.buffer, w.index, junk()));
          end
          begin
            after_edges(offset > 0 ? offset : 0);
            send_header(1, w);
          end
        join
        wait_idle();
        if (kind == 1) begin
          // a miss meets the packet: the follow-up header tells the order
          send_header(1, w);
          wait_idle();
          first = deferred_requests() == 2 ? 1 : 0;
          settle(first ? '{1, 0, 1} : '{0, 1, 1});
          send_bundle(1, bundle_of(read(0, 2), read(0, 7), read(0, 9), read(0, 12), 0, 1));
        end else begin
          first = deferred_requests() > 0 ? 0 : 1;
          settle('{first, 1 - first});
          send_bundle(0, bundle_of(read(0, 3), read(0, 6), read(0, 9), read(0, 12), 0, 1));
          wait_idle(4);
        end
        $display("table: %s against a lookup, offset %0d: engine %0d first",
                 kind == 2 ? "descriptor write" : "invalidation", offset, first);
        send_bundle(1, bundle_of(read(0, 0), read(0, 5), read(0, 10), read(0, 15), 0, 1));
        wait_idle(4);
      end

    // one window named twice
    begin
      window_t x = window(1, fresh++);
      window_t y = window(1, fresh++);
      send_header(0, x, y, x, x);
      send_bundle(0, bundle_of(read(0, 5), read(2, 5), read(3, 9), read(1, 5), 0, 0));
      send_bundle(0, bundle_of(read(3, 0), read(2, 1), read(0, 2), read(1, 3), 0, 1));
      wait_idle(4);
    end

    // one window named twice, split by the other engine's descriptor write
    // landing between the header's two lookups
    begin
      bit split_seen = 0;
      for (int offset = 0; offset <= 4; offset++) begin
        window_t  x = window(7, offset);
        address_t new_address;
        address_t seen [$];
        describe(0, 7, region_base(7), 64);
        fence(0);
        hold_order();
        after_edges(1);
        fork
          send_header(1, x, x);
          begin
            after_edges(offset);
            describe(0, 7, region_base(7), 64);
          end
        join
        wait_idle();
        new_address = window_address(bench_base[7], offset);
        foreach (deferred[i])
          if (deferred[i].kind == REQUEST)
            seen.push_back(deferred[i].address);
        if (seen.size() == 2) begin
          split_seen = 1;
          settle('{3, 0, 1});
        end else if (seen.size() == 1 && seen[0] == new_address) begin
          settle('{0, 1});
        end else begin
          settle('{1, 0});
        end
        $display("table: window named twice, descriptor write at offset %0d: %0d request(s)", offset, seen.size());
        send_bundle(1, bundle_of(read(0, 3), read(1, 3), read(0, 9), read(1, 10), 0, 1));
        wait_idle(4);
      end
      if (!split_seen)
        fail("table: a window named twice never split across the other engine's descriptor write");
    end

    // every entry locked: the next clause waits for a release
    for (int c = 0; c < first_engine_clauses; c++)
      send_header(0, window(1, fresh++), window(1, fresh++), window(1, fresh++), window(1, fresh++));
    wait_idle();
    for (int c = first_engine_clauses; c < LOCK_ENTRIES / 4; c++)
      send_header(1, window(1, fresh++), window(1, fresh++), window(1, fresh++), window(1, fresh++));
    wait_idle();
    if (model.entries.victim() >= 0)
      fail("table: the full-table case left an entry allocatable");
    send_header(1, window(1, fresh++));
    cycles(300);
    if (!model.blocked(1))
      fail("table: the model did not hold the lookup");
    send_bundles(0, 2, 1);
    wait_idle();
    if (model.blocked(1))
      fail("table: the lookup was not released");
    // The model orders releases by engine within a cycle, so the two
    // engines release apart before the next case allocates.
    for (int c = 1; c < first_engine_clauses; c++)
      send_bundles(0, 1, 1);
    wait_idle(4);
    for (int c = first_engine_clauses; c <= LOCK_ENTRIES / 4; c++)
      send_bundles(1, 2, 1);
    wait_idle();

    // a descriptor write that lands while the other engine's lookup waits
    // for an entry: the waiting window is sized by the new descriptor
    begin
      int first_clauses = LOCK_ENTRIES / 8;
      int second_clauses = LOCK_ENTRIES / 4 - first_clauses;
      describe(0, 13, region_base(13), 2);
      fence(0);
      for (int c = 0; c < first_clauses; c++)
        send_header(0, window(1, fresh++), window(1, fresh++), window(1, fresh++), window(1, fresh++));
      wait_idle();
      for (int c = 0; c < second_clauses; c++)
        send_header(1, window(1, fresh++), window(1, fresh++), window(1, fresh++), window(1, fresh++));
      wait_idle();
      if (model.entries.victim() >= 0)
        fail("table: the second full-table case left an entry allocatable");
      send_header(1, window(1, fresh++), no_window(), no_window(), window(13, 5));
      cycles(100);
      describe(0, 13, region_base(13), 64);
      wait_packets_taken();
      cycles(100);
      if (!model.blocked(1))
        fail("table: the model did not hold the lookup behind the descriptor write");
      send_bundles(0, 1, 1);
      wait_idle();
      for (int c = 0; c < second_clauses; c++)
        send_bundles(1, 1, 1);
      send_bundle(1, bundle_of(read(3, 5), read(0, 2), read(3, 30), read(3, 7), 0, 1));
      wait_idle(4);
      for (int c = 1; c < first_clauses; c++)
        send_bundles(0, 1, 1);
      wait_idle();
    end

    // least recently released goes first
    start_run();
    describe_all(0);
    fill_table(2, 0);
    foreach (release_order[i]) begin
      int group = release_order[i];
      send_header(0, window(2, 4*group), window(2, 4*group + 1), window(2, 4*group + 2), window(2, 4*group + 3));
      send_bundles(0, 1, 1);
      wait_idle(4);
    end
    for (int i = 0; i < 8; i++) begin
      touch(i % 2, window(2, 500 + i));
      wait_idle(4);
    end
    for (int c = 0; c < LOCK_ENTRIES / 4; c++) begin
      send_header(1, window(2, 4*c), window(2, 4*c + 1), window(2, 4*c + 2), window(2, 4*c + 3));
      send_bundles(1, 1, 1);
      wait_idle(4);
    end
  endtask

  // STALE
  task automatic test_stale();
    int       error_beats [3] = '{0, WINDOW_BEATS / 2, WINDOW_BEATS - 1};
    address_t where;
    window_t  x;
    model.exact = 1;
    start_run();
    describe_all(0, 64);

    // a resident entry with no lock is free once marked, and is the next taken
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < 3; i++) begin
        touch(i % 2, window(9 + kind, i));
        wait_idle(4);
      end
      case (kind)
        0: send(1, invalidate_window_packet(9, 1, junk()));
        1: send(0, invalidate_buffer_packet(10, junk()));
        2: describe(1, 11, region_base(11), 64);
      endcase
      fence(0);
      fence(1);
      touch(0, window(12, kind));
      touch(0, window(12, 10 + kind));
      wait_idle(4);
    end

    // invalidate window and descriptor write against a filling entry
    for (int kind = 0; kind < 4; kind++) begin
      int from = kind == 1 ? 1 : 0;
      x = window(2, kind);
      where = window_address(bench_base[2], kind);
      l2.latency_min = 150;
      l2.latency_max = 170;
      touch(0, x, 2);
      wait_requests(requests_seen + 1);
      l2_normal();
      image.generation_of[where] = 1;
      case (kind)
        0, 1: send(from, invalidate_window_packet(2, kind, junk()));
        2:    send(from, invalidate_buffer_packet(2, junk()));
        3:    describe(from, 2, region_base(2), 64);
      endcase
      if (from == 1)
        fence(1);
      touch(0, x, 2);
      wait_idle();
      touch(1, window(3, 10 + kind));
      wait_idle(4);
    end

    // invalidation and descriptor write against a locked entry of a queued clause
    for (int kind = 0; kind < 3; kind++) begin
      x = window(4, kind);
      where = window_address(bench_base[4], kind);
      send_header(0, window(3, 20 + kind));
      send_header(0, x, window(3, 30 + kind));
      wait_idle();
      image.generation_of[where] = 2;
      case (kind)
        0: send(0, invalidate_window_packet(4, kind, junk()));
        1: send(0, invalidate_buffer_packet(4, junk()));
        2: describe(0, 4, region_base(4), 64);
      endcase
      send_header(0, x);
      wait_idle();
      send_bundles(0, 2);
      send_bundle(0, bundle_of(read(0, 1), read(0, 6), read(1, 11), read(0, 15), 0, 1));
      send_bundle(0, bundle_of(read(0, 1), read(0, 6), read(0, 11), read(0, 15), 0, 1));
      wait_idle(4);
      touch(1, window(3, 40 + kind));
      wait_idle(4);
    end

    // invalidation and descriptor write against the running clause
    for (int kind = 0; kind < 3; kind++) begin
      x = window(5, kind);
      where = window_address(bench_base[5], kind);
      send_header(0, x, window(3, 50 + kind));
      send_bundle(0, clean_bundle(0, 2));
      send_bundle(0, clean_bundle(0, 2));
      wait_idle();
      image.generation_of[where] = 3;
      case (kind)
        0: send(0, invalidate_window_packet(5, kind, junk()));
        1: send(1, invalidate_buffer_packet(5, junk()));
        2: describe(0, 5, region_base(5), 64);
      endcase
      wait_packets_taken();
      cycles(20);
      // the next header is looked up before the running clause releases the entry
      send_header(0, x);
      wait_requests(requests_seen + 1);
      send_bundle(0, bundle_of(read(0, 0), read(0, 5), read(1, 10), read(0, 15), 0, 0));
      send_bundle(0, clean_bundle(1, 2));
      send_bundle(0, bundle_of(read(0, 0), read(0, 5), read(0, 10), read(0, 15), 0, 1));
      wait_idle();
      touch(1, window(3, 60 + kind));
      wait_idle(4);
    end

    // windows at and beyond the buffer size
    describe(0, 6, region_base(6), 4);
    describe(0, 7, region_base(7), 0);
    fence(0);
    send_header(0, window(6, 3), window(6, 4), window(6, 4095), window(7, 0));
    send_bundle(0, bundle_of(read(0, 1), read(1, 2), read(2, 3), read(3, 4), 0, 1));
    wait_idle();
    describe(0, 6, bench_base[6], 2);
    fence(0);
    send_header(0, window(6, 3), window(6, 1));
    send_bundle(0, bundle_of(read(0, 1), read(1, 2), read(0, 3), read(1, 4), 0, 1));
    wait_idle();
    describe(0, 6, bench_base[6], 8191);
    fence(0);
    send_header(0, window(6, 4095), window(6, 4094), window(6, 3));
    send_bundle(0, bundle_of(read(0, 1), read(1, 2), read(2, 3), read(0, 4), 0, 1));
    wait_idle();

    // error responses: mid-burst, first beat and last beat
    foreach (error_beats[i]) begin
      int      beat = error_beats[i];
      window_t bad = window(8, beat);
      image.error_beat_of[window_address(bench_base[8], beat)] = beat;
      l2.gap_percent = 70;
      send_header(0, bad, window(8, 20 + beat));
      send_bundle(0, bundle_of(read(0, 1), read(1, 2), read(0, 14), read(1, 15), 0, 1));
      wait_idle();
      l2_normal();
      touch(1, bad);
      wait_idle(4);
    end
  endtask

  // RANDOM
  task automatic test_random();
    if (l2_mode == "slow")
      l2_slow();
    else
      image.error_permille = 40;
    start_run();
    describe_shared(0);
    for (int round = 0; round < 6; round++) begin
      clause_gap = '{rng.range(40), rng.range(40)};
      bundle_gap = '{rng.range(50), rng.range(50)};
      if (l2_mode == "slow" && round == 3) begin
        l2.hold_cycles = 300;
        l2.hold_armed = 1;
      end
      random_traffic(l2_mode == "slow" ? 30 : 60);
      wait_idle();
    end
  endtask

  // CORE RESET
  task automatic test_core_reset();
    image.error_permille = 20;
    start_run();
    describe_shared(0);
    for (int round = 0; round < 6; round++) begin
      random_traffic(40, 6);
      case (round)
        0, 4: cycles(rng.range(600, 100));
        1, 5: begin
          // a request shown and held, not yet accepted
          l2.hold_cycles = 200;
          l2.hold_armed = 1;
          while (!(l2.request_open && l2.holding > 0))
            @(posedge core_clk);
          cycles(rng.range(20, 2));
        end
        2, 3: begin
          // several bursts outstanding on a slow L2
          l2_slow();
          l2.ready_percent = 100;
          while (l2.bursts.size() < 4)
            @(posedge core_clk);
        end
      endcase
      $display("core reset %0d at %0t with %0d bursts outstanding, request shown %0d", round, $realtime, l2.bursts.size(), axi_arvalid);
      core_reset(round < 3 ? 32 + rng.range(40) : 32);
      // offered in the first cycle after the pin rises
      describe_shared(0);
      l2_normal();
      if (old_count > 0 || l2.bursts.size() > 0)
        fail("core reset: old bursts still outstanding after the first clause issued");
      random_traffic(30, 6);
      wait_idle();
    end
    core_reset_sweep();
  endtask

  // The fall is stepped by 0.1 ns over the 5 ns after which both clocks repeat their phase,
  // from a fabric edge of either parity of a steady stream of requests. With axi_arready high
  // at every edge, the fabric side then moves a request every two fabric cycles until it sees
  // the reset, and some steps put the last move on the last edge it may use.
  task automatic core_reset_sweep();
    int      most = 0;
    realtime latest = 0.0;
    l2.ready_percent = 100;
    l2.gap_percent = 0;
    for (int step = 0; step < 100; step++) begin
      int  shown = 0;
      int  edges = 0;
      bit  was_shown = 0;
      int  base = 4 * (step % 3);
      for (int c = 0; c < 4; c++) begin
        send_header(0, window(c, base), window(c, base + 1), window(c, base + 2), window(c, base + 3));
        send_bundles(0, 1);
      end

      // fourth request of the stream, then one more edge on odd steps
      while (shown < 4) begin
        @(posedge fabric_clk);
        #(fabric_period / 10.0);
        if (axi_arvalid && !was_shown)
          shown++;
        was_shown = axi_arvalid;
        if (++edges > 4000)
          stop($sformatf("core reset sweep: step %0d, request stream never started", step));
      end
      if (step % 2) begin
        @(posedge fabric_clk);
        #(fabric_period / 10.0);
      end
      #(0.1 * (step / 2));
      core_rst_n = 0;
      #(core_period * 32);
      core_rst_n = 1;
      describe_shared(0);
      wait_idle(8);
      if (old_shown > most)
        most = old_shown;
      if (latest_old_shown > latest)
        latest = latest_old_shown;
    end
    l2_normal();
    $display("core reset sweep: at most %0d old requests shown at or after a fall, the latest first shown %0.3f ns after it", most, latest);
  endtask

  // FABRIC RESET
  int crossing_beats [3] = '{1, WINDOW_BEATS / 2, WINDOW_BEATS - 1};

  task automatic test_fabric_reset();
    image.error_permille = 20;
    start_run();
    describe_shared(0);
    for (int round = 0; round < 6; round++) begin
      random_traffic(40, 6);
      if (round % 2) begin
        l2_slow();
        while (l2.bursts.size() < 3)
          @(posedge core_clk);
      end else begin
        cycles(rng.range(500, 50));
      end
      // the L2 takes one more edge to reset in the last rounds
      l2.reset_lag = round >= 4;
      $display("fabric reset %0d at %0t with %0d bursts outstanding", round, $realtime, l2.bursts.size());
      fabric_reset(round < 3 ? 32 + rng.range(30) : 32);
      l2_normal();
      // a miss offered in the first core cycle after the pin rises
      send_header(1, window(6 + 3, 11 - round), window(0, round));
      send_bundles(1, 2);
      wait_idle();
    end

    // a beat taken at the first or the second edge of the reset, at the
    // start, middle and end of a lone burst
    l2.ready_percent = 100;
    l2.latency_min = 3;
    l2.latency_max = 3;
    l2.gap_percent = 0;
    for (int lag = 0; lag < 2; lag++)
      foreach (crossing_beats[k]) begin
        int shown = crossing_beats[k] - lag;
        int edges = 0;
        l2.reset_lag = lag;
        describe(0, 6, region_base(6), 12);
        fence(0);
        send_header(0, window(6, k + 4*lag));
        send_bundles(0, 2);
        do begin
          @(posedge fabric_clk);
          #(fabric_period / 10.0);
          if (++edges > 2000)
            stop($sformatf("fabric reset: beat %0d never shown", shown));
        end while (!(l2.showing && l2.shown_beat == shown && axi_rready));
        fabric_reset(32, 1);
        wait_idle(8);
      end
    l2.reset_lag = 0;
    l2_normal();
    $display("beats taken as the L2 reset: %0d, last beats %0d", l2.crossed_beats, l2.crossed_last);
  endtask

  // RESETS
  task automatic refill_probe(int e, int index);
    send_header(e, window(6 + 3*e, index), window(0, index % 10));
    send_bundles(e, 2);
  endtask

  task automatic test_resets();
    start_run();
    describe_shared(0);

    // minimum lengths, alone and together, from random states
    for (int round = 0; round < 9; round++) begin
      random_traffic(12, 4);
      cycles(rng.range(300, 20));
      $display("resets %0d at %0t", round, $realtime);
      case (round % 3)
        0: core_reset(32);
        1: fabric_reset(32);
        2: both_resets(32, 32);
      endcase
      if (round % 3 != 1)
        describe_shared(0);
      random_traffic(6, 3);
      wait_idle();
    end

    // every cycle of one refill, core and fabric reset in turn
    l2.ready_percent = 100;
    l2.latency_min = 3;
    l2.latency_max = 3;
    l2.gap_percent = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 26; offset++) begin
        describe(0, 6, region_base(6), 12);
        fence(0);
        refill_probe(0, offset % 12);
        while (!axi_arvalid)
          @(posedge fabric_clk);
        repeat (offset)
          @(posedge fabric_clk);
        case (kind)
          0: core_reset(32);
          1: fabric_reset(32);
          2: both_resets(32, 32);
        endcase
        if (kind != 1)
          describe_shared(0);
        refill_probe(1, offset % 12);
        wait_idle(8);
      end
    l2_normal();

    // a second core reset a few cycles after the first, with bursts outstanding
    for (int gap = 1; gap <= 12; gap++) begin
      random_traffic(4, 3);
      l2_slow();
      while (l2.bursts.size() < 2)
        @(posedge core_clk);
      core_reset(32);
      cycles(gap);
      core_reset(32);
      l2_normal();
      describe_shared(0);
      random_traffic(4, 3);
      wait_idle();
    end

    // test mode: the pins reset the block without their synchronizers
    wait_idle();
    test_mode = 1;
    for (int round = 0; round < 3; round++) begin
      random_traffic(8, 3);
      cycles(rng.range(200, 20));
      case (round)
        0: both_resets(32, 32);
        1: core_reset(32);
        2: fabric_reset(32);
      endcase
      if (round != 2)
        describe_shared(0);
      random_traffic(8, 3);
      wait_idle();
    end
    test_mode = 0;
  endtask

  // PROTOCOL
  task automatic test_protocol();
    model.exact = 1;
    start_run();
    describe_all(0, 64);
    l2_fast();

    // beats whose ID names a resident or free entry are dropped
    for (int i = 0; i < 6; i++) begin
      touch(i % 2, window(1, i), 2);
      wait_idle(4);
    end
    for (int i = 0; i < 4; i++) begin
      int id = i < 2 ? i : LOCK_ENTRIES - 1 - i;
      l2.stray_id = id;
      while (l2.stray_id >= 0)
        @(posedge core_clk);
      cycles(10);
    end
    for (int i = 0; i < 6; i++) begin
      touch(1 - i % 2, window(1, i), 2);
      wait_idle(4);
    end
    touch(0, window(1, 40));
    wait_idle(4);

    // base at the top of the range: the address wraps at 40 bits
    describe(0, 10, 33'h1_ffff_fff0, 8191);
    describe(0, 11, 33'h0_ffff_ffff, 64);
    fence(0);
    send_header(0, window(10, 15), window(10, 16), window(10, 4095), window(11, 1));
    send_bundle(0, bundle_of(read(0, 3), read(1, 4), read(2, 5), read(3, 6), 0, 1));
    wait_idle();

    // a header with no valid window issues at once, and reads zero
    send_header(1, no_window(), no_window(), no_window(), no_window());
    send_bundles(1, 3);
    wait_idle();

    // packet bits outside the fields, interleaved IDs on a strict-order L2
    l2.in_order = 1;
    for (int i = 0; i < 4; i++) begin
      send_header(0, window(3, 4*i), window(3, 4*i + 1), window(3, 4*i + 2), window(3, 4*i + 3));
      send_bundles(0, 2);
    end
    wait_idle();
    l2_normal();
  endtask

  // ALTERNATION
  task automatic test_alternation();
    int first = 0;
    model.exact = 1;
    start_run(32);
    describe(0, 0, 64'h64000, 4096);
    fence(0);
    l2.ready_percent = 100;
    for (int round = 0; round < 8; round++) begin
      int        low = 100 + 8*round;
      int        order [$];
      int        expected [$];
      l2_event_t seen [$];
      string     seen_text = "";
      hold_order();
      after_edges(1);
      send_header(0, window(0, low), window(0, low + 1), window(0, low + 2), window(0, low + 3));
      send_header(1, window(0, low + 4), window(0, low + 5), window(0, low + 6), window(0, low + 7));
      wait_idle();
      if (header_edge[0] != header_edge[1])
        fail($sformatf("alternation: round %0d headers taken at edges %0d and %0d, not at one edge", round, header_edge[0], header_edge[1]));

      // one miss of each engine in turn
      for (int n = 0; n < 4; n++) begin
        expected.push_back(low + 4*first + n);
        expected.push_back(low + 4*(1 - first) + n);
        order.push_back(2 + first);
        order.push_back(3 - first);
      end
      foreach (deferred[i])
        if (deferred[i].kind == REQUEST)
          seen.push_back(deferred[i]);
      foreach (seen[i])
        seen_text = {seen_text, $sformatf(" %0d", (seen[i].address >> WINDOW_BYTES_LOG2) - bench_base[0])};
      if (seen.size() != expected.size())
        fail($sformatf("alternation: round %0d gave %0d bursts, expected %0d (windows%s)", round, seen.size(), expected.size(), seen_text));
      foreach (expected[n]) begin
        address_t want = window_address(bench_base[0], expected[n]);
        int       want_id = 8*round + n;
        // Entries are free in the first rounds only, and the model checks the victims after that.
        bit       free_entry = want_id < LOCK_ENTRIES;
        if (seen[n].address != want || (free_entry && seen[n].id != want_id))
          fail($sformatf("alternation: round %0d burst %0d was window %0d (araddr %h, arid %0d), expected window %0d (araddr %h%s); windows in order:%s",
                         round, n, (seen[n].address >> WINDOW_BYTES_LOG2) - bench_base[0], seen[n].address, seen[n].id,
                         expected[n], want, free_entry ? $sformatf(", arid %0d", want_id) : "", seen_text));
      end
      $display("alternation: round %0d, engine %0d first, windows%s", round, first, seen_text);
      settle(order);
      finish_both();

      // The turn moves only in cycles in which both engines ask. They share
      // seven of the round's eight allocation cycles, so the other engine leads next.
      first = 1 - first;
    end
  endtask

  // STARVATION
  int stream_group = 0;

  // Engine 1's queue is kept from running dry, so its clause valid never falls.
  task automatic stream_step();
    while (clause_queue[1].size() < 8) begin
      int low = 4 * (stream_group++ % 4);
      send_header(1, window(0, low), window(0, low + 1), window(0, low + 2), window(0, low + 3));
      send_bundle(1, clean_bundle(1));
    end
    after_edges(1);
  endtask

  task automatic test_starvation();
    // The expected wait is engine 1's slots turning over (six cycles each)
    // and one refill from this L2 (about 100 cycles), a tenth of the bound.
    int       bound = 1000;
    address_t target;
    longint   started;
    longint   header_at;
    longint   bundles_before;
    int       headers_before [2];
    model.exact = 0;
    l2_normal();
    start_run(32);
    stream_group = 0;
    headers_before = model.clause_count;
    describe(1, 0, 64'hF0000, 64);
    target = window_address(bench_base[0], 40);
    request_edge.delete(target);
    end_edge.delete(target);
    while (model.clause_count[1] == headers_before[1])
      stream_step();
    started = header_edge[1];
    while (cycle < started + 400)
      stream_step();

    // engine 0's single miss against the stream
    send_header(0, window(0, 40));
    send_bundle(0, clean_bundle(0, 1));
    send_bundle(0, clean_bundle(1, 1));
    while (model.clause_count[0] == headers_before[0])
      stream_step();
    header_at = header_edge[0];
    bundles_before = model.bundle_count[1];
    while (!(delivered[0] && bundle_queue[0].size() == 0 && model.deliveries[0].size() == 0)) begin
      if (cycle > header_at + bound) begin
        if (!request_edge.exists(target))
          stop($sformatf("starvation: window (0,40) at %h of engine 0's clause taken at edge %0d not requested within %0d cycles, engine 1 still sending",
                         target, header_at, bound));
        stop($sformatf("starvation: window (0,40) requested at edge %0d but engine 0's clause taken at edge %0d gave no operands within %0d cycles, engine 1 still sending",
                       request_edge[target], header_at, bound));
      end
      stream_step();
    end
    if (!end_edge.exists(target) || start_edge[0] <= end_edge[target])
      fail($sformatf("starvation: engine 0's first bundle taken at edge %0d, before the last beat of window (0,40)", start_edge[0]));
    $display("starvation: window (0,40) at %h requested at edge %0d, first bundle at edge %0d, operands by edge %0d, %0d cycles after the header at edge %0d; engine 1 took %0d bundles meanwhile",
             target, request_edge[target], start_edge[0], cycle, cycle - header_at, header_at, model.bundle_count[1] - bundles_before);

    while (cycle < header_at + 3000)
      stream_step();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("l2=%s", l2_mode));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    rng = new(3 * seed);
    drive_rng = new(3 * seed + 1);
    image = new(seed);
    model = new(image);
    l2.image = image;
    l2.rng = new(3 * seed + 2);
    void'($value$plusargs("exokay_percent=%d", l2.exokay_percent));
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);
    case (test)
      "workload":     test_workload();
      "conflicts":    test_conflicts();
      "table":        test_table();
      "stale":        test_stale();
      "random":       test_random();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "resets":       test_resets();
      "protocol":     test_protocol();
      "alternation":  test_alternation();
      "starvation":   test_starvation();
      "fairness": begin
        test_alternation();
        test_starvation();
      end
      default:        fail($sformatf("unknown test %s", test));
    endcase
    wait_idle();
    $display("cycles %0d packets %0d bundles %0d operands %0d requests %0d", cycle, packets_taken, bundles_taken, operands_seen, requests_seen);
    if (failed)
      $display("BENCH FAIL %0d errors, the first: %s", error_count, first_error);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
