package kc_reference;
  import kc_pkg::*;

  typedef bit [CLAUSE_BITS-1:0]    packet_t;
  typedef bit [BUNDLE_BITS-1:0]    bundle_t;
  typedef bit [OPERAND_BITS-1:0]   operand_t;
  typedef bit [CONSTANT_BITS-1:0]  constant_t;
  typedef bit [BEAT_DATA_BITS-1:0] beat_t;
  typedef bit [AXI_ADDR_BITS-1:0]  address_t;
  typedef bit [TAG_BITS-1:0]       tag_t;

  typedef struct packed {
    bit                         valid;
    bit [BUFFER_BITS-1:0]       buffer;
    bit [WINDOW_INDEX_BITS-1:0] index;
  } window_t;

  typedef struct packed {
    bit                   valid;
    bit                   relative;
    bit [1:0]             select;
    bit [OFFSET_BITS-1:0] offset;
  } read_t;

  typedef struct {
    int       entry;
    address_t address;
  } request_t;

  typedef enum int {REQUEST, END, ABANDON, DROPPABLE} l2_event_kind_t;

  typedef struct {
    l2_event_kind_t kind;
    int             id;
    address_t       address;
    int             generation;
    realtime        shown;
    realtime        at;
  } l2_event_t;

  // REPORTING
  // With keep_going set, errors are listed and the run goes on, for triage.
  bit    failed = 0;
  bit    keep_going = 0;
  int    error_count = 0;
  string first_error;

  function automatic void fail(string reason);
    if (failed && !keep_going)
      return;
    error_count++;
    if (!failed)
      first_error = reason;
    failed = 1;
    if (keep_going) begin
      if (error_count <= 40)
        $display("ERROR %s", reason);
      return;
    end
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // Hangs end the run even when errors are being listed.
  function automatic void stop(string reason);
    if (failed && !keep_going)
      return;
    failed = 1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // PACKETS
  function automatic packet_t header_packet(window_t windows[4]);
    packet_t packet = '0;
    for (int k = 0; k < 4; k++)
      packet[HEADER_WINDOW_LSB + WINDOW_FIELD_BITS*k +: WINDOW_FIELD_BITS] = windows[k];
    packet[1:0] = PACKET_HEADER;
    return packet;
  endfunction

  function automatic packet_t descriptor_packet(int buffer, longint unsigned base, int size, bit [63:0] filler);
    packet_t packet = {filler, filler};
    packet[1:0] = PACKET_DESCRIPTOR;
    packet[PACKET_BUFFER_LSB +: BUFFER_BITS] = BUFFER_BITS'(buffer);
    packet[DESCRIPTOR_BASE_LSB +: BASE_BITS] = BASE_BITS'(base);
    packet[DESCRIPTOR_SIZE_LSB +: SIZE_BITS] = SIZE_BITS'(size);
    return packet;
  endfunction

  function automatic packet_t invalidate_window_packet(int buffer, int index, bit [63:0] filler);
    packet_t packet = {filler, filler};
    packet[1:0] = PACKET_INVALIDATE_WINDOW;
    packet[PACKET_BUFFER_LSB +: BUFFER_BITS] = BUFFER_BITS'(buffer);
    packet[INVALIDATE_WINDOW_LSB +: WINDOW_INDEX_BITS] = WINDOW_INDEX_BITS'(index);
    return packet;
  endfunction

  function automatic packet_t invalidate_buffer_packet(int buffer, bit [63:0] filler);
    packet_t packet = {filler, filler};
    packet[1:0] = PACKET_INVALIDATE_BUFFER;
    packet[PACKET_BUFFER_LSB +: BUFFER_BITS] = BUFFER_BITS'(buffer);
    return packet;
  endfunction

  function automatic window_t header_window(packet_t packet, int k);
    return packet[HEADER_WINDOW_LSB + WINDOW_FIELD_BITS*k +: WINDOW_FIELD_BITS];
  endfunction

  // BUNDLES
  function automatic bundle_t make_bundle(read_t reads[4], int index, bit [3:0] selects[15], bit last);
    bundle_t bundle;
    for (int r = 0; r < READS; r++)
      bundle[READ_FIELD_BITS*r +: READ_FIELD_BITS] = reads[r];
    bundle[INDEX_LSB +: INDEX_BITS] = INDEX_BITS'(index);
    for (int j = 0; j < OPERAND_SELECTS; j++)
      bundle[SELECT_LSB + SELECT_BITS*j +: SELECT_BITS] = selects[j];
    bundle[LAST_BIT] = last;
    return bundle;
  endfunction

  function automatic read_t bundle_read(bundle_t bundle, int r);
    return bundle[READ_FIELD_BITS*r +: READ_FIELD_BITS];
  endfunction

  function automatic int bundle_index(bundle_t bundle);
    return int'($signed(bundle[INDEX_LSB +: INDEX_BITS]));
  endfunction

  // L2 IMAGE
  // Content is a hash of the byte address, a per-run seed and a generation
  // that directed cases raise to tell a refetch from the data held before.
  class kc_image;
    int unsigned seed;
    int error_permille;
    int error_beat_of[address_t];
    int generation_of[address_t];

    function new(int unsigned seed_value);
      seed = seed_value;
      error_permille = 0;
    endfunction

    static function bit [63:0] mix(bit [63:0] x);
      x = x ^ (x >> 33);
      x = x * 64'hff51afd7ed558ccd;
      x = x ^ (x >> 33);
      x = x * 64'hc4ceb9fe1a85ec53;
      x = x ^ (x >> 33);
      return x;
    endfunction

    function int error_beat(address_t window);
      bit [63:0] h;
      if (error_beat_of.exists(window))
        return error_beat_of[window];
      if (error_permille == 0)
        return -1;
      h = mix({seed[15:0], 8'h5a, window});
      if (h[31:0] % 1000 < error_permille)
        return int'(h[47:40]) % WINDOW_BEATS;
      return -1;
    endfunction

    function int generation_at(address_t window);
      return generation_of.exists(window) ? generation_of[window] : 0;
    endfunction

    function constant_t constant(address_t window, int generation, int index);
      constant_t value;
      for (int c = 0; c < 4; c++) begin
        bit [63:0] h = mix({seed[15:0], 8'(generation), window + 40'(16*index + 4*c)});
        value[32*c +: 32] = h[31:0];
      end
      return value;
    endfunction

    function beat_t beat(address_t window, int generation, int k);
      return {constant(window, generation, 2*k + 1), constant(window, generation, 2*k)};
    endfunction
  endclass

  // RANDOM NUMBERS
  // Each process draws from its own generator, seeded from +seed, so that a
  // run depends on its plusargs alone and one process's draws never shift
  // another's.
  class kc_random;
    bit [63:0] state;

    function new(longint unsigned seed_value);
      state = kc_image::mix(64'(seed_value) ^ 64'h9e3779b97f4a7c15);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned range(int unsigned a, int unsigned b = 0);
      int unsigned low = a < b ? a : b;
      int unsigned high = a < b ? b : a;
      return low + next() % (high - low + 1);
    endfunction
  endclass

  function automatic address_t window_address(longint unsigned base, int index);
    longint unsigned sum = (base + longint'(index)) << WINDOW_BYTES_LOG2;
    return sum[AXI_ADDR_BITS-1:0];
  endfunction

  // CLAUSE
  class kc_clause;
    int       number;
    packet_t  packet;
    bit       named[4];        // window slot valid
    bit       beyond[4];       // at or beyond the buffer size
    bit       present[4];      // named and inside its buffer
    tag_t     tag[4];
    address_t address[4];
    int       entry[4];
    bit       searched;
    bit       looked_up;
    bit       started;
    bit       takes_silent;    // takes an entry with no burst
    int       bundles;

    function new(int clause_number, packet_t header);
      number = clause_number;
      packet = header;
      searched = 0;
      looked_up = 0;
      started = 0;
      takes_silent = 0;
      bundles = 0;
      for (int k = 0; k < 4; k++) begin
        entry[k] = -1;
        named[k] = 0;
        beyond[k] = 0;
        present[k] = 0;
      end
    endfunction
  endclass

  // LOCK TABLE
  // Untimed: every call is one event at the table, in the order the bench
  // knows them. Directed cases keep events apart so that this order holds.
  class kc_table;
    typedef enum int {FREE, FILLING, RESIDENT} state_t;

    state_t   state[LOCK_ENTRIES];
    tag_t     tag[LOCK_ENTRIES];
    address_t address[LOCK_ENTRIES];
    bit       stale[LOCK_ENTRIES];
    int       locks[LOCK_ENTRIES];
    longint   stamp[LOCK_ENTRIES];
    int       generation[LOCK_ENTRIES];
    longint   releases;
    request_t expected[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int e = 0; e < LOCK_ENTRIES; e++) begin
        state[e] = FREE;
        stale[e] = 0;
        locks[e] = 0;
        stamp[e] = 0;
        generation[e] = 0;
      end
      releases = 0;
      expected.delete();
    endfunction

    function int find(tag_t t);
      for (int e = 0; e < LOCK_ENTRIES; e++)
        if (state[e] != FREE && !stale[e] && tag[e] == t)
          return e;
      return -1;
    endfunction

    function int victim();
      int best = -1;
      for (int e = 0; e < LOCK_ENTRIES; e++)
        if (state[e] == FREE)
          return e;
      for (int e = 0; e < LOCK_ENTRIES; e++)
        if (state[e] == RESIDENT && !stale[e] && locks[e] == 0)
          if (best < 0 || stamp[e] < stamp[best])
            best = e;
      return best;
    endfunction

    // A clause holds one lock on an entry, however many of its slots map there.
    function void lock(kc_clause clause, int k, int e);
      bit held = 0;
      for (int j = 0; j < 4; j++)
        if (j != k && clause.named[j] && clause.entry[j] == e)
          held = 1;
      clause.entry[k] = e;
      if (!held)
        locks[e]++;
    endfunction

    // The first search locks the hits of all four slots, then misses take
    // entries in slot order. A slot that names the window of an earlier slot
    // finds that slot's entry while it is live, and misses once it is stale.
    // With single set, one miss is allocated and the search stops there, as
    // when another engine's packet lands before the next lookup. Returns 1
    // once every slot is locked.
    function bit lookup(kc_clause clause, bit single = 0);
      if (!clause.searched) begin
        for (int k = 0; k < 4; k++) begin
          int e;
          if (!clause.named[k])
            continue;
          e = find(clause.tag[k]);
          if (e >= 0)
            lock(clause, k, e);
        end
        clause.searched = 1;
      end
      for (int k = 0; k < 4; k++) begin
        int e;
        if (!clause.named[k] || clause.entry[k] >= 0)
          continue;
        e = find(clause.tag[k]);
        if (e < 0) begin
          e = victim();
          if (e < 0)
            return 0;
          // a window beyond its buffer takes an entry but no burst
          state[e] = clause.beyond[k] ? RESIDENT : FILLING;
          tag[e] = clause.tag[k];
          address[e] = clause.address[k];
          stale[e] = 0;
          generation[e] = 0;
          if (!clause.beyond[k])
            expected.push_back('{e, clause.address[k]});
          lock(clause, k, e);
          if (single)
            return 0;
          continue;
        end
        lock(clause, k, e);
      end
      return 1;
    endfunction

    function bit resident(kc_clause clause);
      for (int k = 0; k < 4; k++)
        if (clause.named[k] && (clause.entry[k] < 0 || state[clause.entry[k]] != RESIDENT))
          return 0;
      return 1;
    endfunction

    function void free_if_done(int e);
      if (stale[e] && locks[e] == 0 && state[e] == RESIDENT)
        state[e] = FREE;
    endfunction

    function void release_clause(kc_clause clause);
      bit held[LOCK_ENTRIES];
      for (int k = 0; k < 4; k++)
        if (clause.named[k] && clause.entry[k] >= 0)
          held[clause.entry[k]] = 1;
      for (int e = 0; e < LOCK_ENTRIES; e++)
        if (held[e]) begin
          locks[e]--;
          stamp[e] = ++releases;
          free_if_done(e);
        end
    endfunction

    function void fill_done(int e);
      if (state[e] == FILLING)
        state[e] = RESIDENT;
      free_if_done(e);
    endfunction

    function void mark(int e);
      stale[e] = 1;
      free_if_done(e);
    endfunction

    function void mark_window(tag_t t);
      int e = find(t);
      if (e >= 0)
        mark(e);
    endfunction

    function void mark_buffer(int buffer);
      for (int e = 0; e < LOCK_ENTRIES; e++)
        if (state[e] != FREE && !stale[e] && tag[e][TAG_BITS-1 -: BUFFER_BITS] == BUFFER_BITS'(buffer))
          mark(e);
    endfunction

    function int free_entries();
      int count = 0;
      for (int e = 0; e < LOCK_ENTRIES; e++)
        count += (state[e] == FREE);
      return count;
    endfunction
  endclass

  // EXPECTED OPERANDS
  typedef struct {
    longint   due;
    operand_t operand;
    int       latency;
    int       replays;
    int       waited;
    int       reads;
    longint   number;
    int       clause;
  } delivery_t;

  // BLOCK MODEL
  class kc_model;
    kc_image          image;
    kc_table          entries;
    bit               exact;          // lookups, requests and issue follow the table
    bit               auto_advance;
    longint unsigned  base[BUFFERS];
    int               size[BUFFERS];
    packet_t          pending[2][$];
    kc_clause         lookup_queue[2][$];
    kc_clause         clauses[2][$];
    int               clause_count[2];
    int               started[2];      // newest clause that took a bundle
    longint           pass_end[2];     // last pass cycle of the newest bundle
    longint           newest_accept[2];
    longint           newest_start[2];
    longint           slot_free[2][$]; // first cycle in which a finished clause's slot is free
    longint           bundle_count[2];
    delivery_t        deliveries[2][$];
    int               candidates[address_t];
    longint           beyond_lookups;  // clauses with a window beyond its buffer
    int               beyond_open;     // such clauses that have not issued

    function new(kc_image image_handle);
      image = image_handle;
      exact = 0;
      clause_count = '{0, 0};
      bundle_count = '{0, 0};
      beyond_lookups = 0;
      entries = new();
      auto_advance = 1;
      started = '{-1, -1};
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BUFFERS; b++) begin
        base[b] = 0;
        size[b] = 0;
      end
      for (int e = 0; e < 2; e++) begin
        pending[e].delete();
        lookup_queue[e].delete();
        clauses[e].delete();
        slot_free[e].delete();
        deliveries[e].delete();
        pass_end[e] = -100;
        newest_accept[e] = -100;
        newest_start[e] = -100;
      end
      candidates.delete();
      beyond_open = 0;
      entries.reset();
    endfunction

    // Clause packets enter in order per engine and take effect at advance().
    function void accept_packet(int engine, packet_t packet);
      if (packet[1:0] == PACKET_HEADER) begin
        kc_clause clause = new(clause_count[engine]++, packet);
        clauses[engine].push_back(clause);
        lookup_queue[engine].push_back(clause);
      end
      pending[engine].push_back(packet);
      if (auto_advance)
        advance();
    endfunction

    function void apply(int engine, packet_t packet);
      int buffer = packet[PACKET_BUFFER_LSB +: BUFFER_BITS];
      case (packet[1:0])
        PACKET_DESCRIPTOR: begin
          base[buffer] = packet[DESCRIPTOR_BASE_LSB +: BASE_BITS];
          size[buffer] = packet[DESCRIPTOR_SIZE_LSB +: SIZE_BITS];
          entries.mark_buffer(buffer);
        end
        PACKET_INVALIDATE_WINDOW:
          entries.mark_window({BUFFER_BITS'(buffer), packet[INVALIDATE_WINDOW_LSB +: WINDOW_INDEX_BITS]});
        PACKET_INVALIDATE_BUFFER:
          entries.mark_buffer(buffer);
        default: ;
      endcase
    endfunction

    // A window is resolved against the descriptors when it locks.
    function void resolve_slot(kc_clause clause, int k);
      window_t w = header_window(clause.packet, k);
      clause.tag[k] = {w.buffer, w.index};
      clause.address[k] = window_address(base[w.buffer], w.index);
      clause.named[k] = w.valid;
      clause.beyond[k] = int'(w.index) >= size[w.buffer];
      clause.present[k] = w.valid && !clause.beyond[k];
    endfunction

    function void resolve(kc_clause clause);
      for (int k = 0; k < 4; k++) begin
        resolve_slot(clause, k);
        if (clause.present[k]) begin
          if (!candidates.exists(clause.address[k]))
            candidates[clause.address[k]] = 0;
          candidates[clause.address[k]]++;
        end
        if (clause.named[k] && clause.beyond[k])
          clause.takes_silent = 1;
      end
      if (clause.takes_silent) begin
        beyond_lookups++;
        beyond_open++;
      end
    endfunction

    // Takes one packet of the engine into effect. Returns 0 when there is
    // none or when a lookup finds no entry to allocate.
    function bit step(int engine, bit single = 0);
      packet_t packet;
      if (pending[engine].size() == 0)
        return 0;
      packet = pending[engine][0];
      if (packet[1:0] == PACKET_HEADER) begin
        kc_clause clause = lookup_queue[engine][0];
        if (!clause.searched)
          resolve(clause);
        else
          for (int k = 0; k < 4; k++)
            if (clause.entry[k] < 0)
              resolve_slot(clause, k);
        if (exact && !entries.lookup(clause, single)) begin
          clause.searched = 1;
          return single;
        end
        clause.searched = 1;
        clause.looked_up = 1;
        void'(lookup_queue[engine].pop_front());
      end else begin
        apply(engine, packet);
      end
      void'(pending[engine].pop_front());
      return 1;
    endfunction

    function void advance_engine(int engine);
      while (step(engine));
    endfunction

    function void advance();
      advance_engine(0);
      advance_engine(1);
    endfunction

    function bit blocked(int engine);
      return pending[engine].size() > 0;
    endfunction

    function void fill_done(int entry);
      entries.fill_done(entry);
      if (auto_advance)
        advance();
    endfunction

    function void core_reset();
      reset();
    endfunction

    // Operand and pass count of one bundle against its clause.
    function void serve(kc_clause clause, bundle_t bundle, output operand_t operand, output int replays, output int reads);
      constant_t value[4];
      bit        banked[4];
      bit [1:0]  bank[4];
      longint    row[4];
      int        passes;
      reads = 0;
      for (int r = 0; r < READS; r++) begin
        read_t  field = bundle_read(bundle, r);
        int     offset = int'(field.offset);
        int     k = int'(field.select);
        value[r] = '0;
        banked[r] = 0;
        if (!field.valid)
          continue;
        reads++;
        if (field.relative)
          offset += bundle_index(bundle);
        if (!clause.present[k] || offset < 0 || offset >= WINDOW_CONSTANTS)
          continue;
        if (image.error_beat(clause.address[k]) >= 0)
          continue;
        banked[r] = 1;
        bank[r] = offset[1:0];
        // Rows are keyed by entry where the table is modelled, because one
        // window can sit in two entries of a clause; otherwise by window.
        row[r] = ((exact && clause.entry[k] >= 0 ? longint'(clause.entry[k]) : 64'h1_0000 + clause.tag[k]) << 8) + (offset >> 2);
        value[r] = image.constant(clause.address[k], exact && clause.entry[k] >= 0 ? entries.generation[clause.entry[k]] : 0, offset);
      end
      passes = 1;
      for (int b = 0; b < BANKS; b++) begin
        int distinct = 0;
        for (int r = 0; r < READS; r++) begin
          bit seen = 0;
          if (!banked[r] || bank[r] != b)
            continue;
          for (int q = 0; q < r; q++)
            if (banked[q] && bank[q] == b && row[q] == row[r])
              seen = 1;
          if (!seen)
            distinct++;
        end
        if (distinct > passes)
          passes = distinct;
      end
      replays = passes - 1;
      for (int j = 0; j < OPERAND_SELECTS; j++) begin
        bit [3:0] c = bundle[SELECT_LSB + SELECT_BITS*j +: SELECT_BITS];
        operand[CHANNEL_BITS*j +: CHANNEL_BITS] = value[c[3:2]][CHANNEL_BITS*c[1:0] +: CHANNEL_BITS];
      end
    endfunction

    // A bundle taken at edge n makes its first pass in cycle n unless an
    // earlier bundle still has passes to make, and leaves 6 cycles after its
    // last pass.
    function string accept_bundle(int engine, bundle_t bundle, longint taken, output delivery_t delivery);
      kc_clause clause;
      longint start;
      if (clauses[engine].size() == 0)
        return "bundle taken with no clause queued";
      clause = clauses[engine][0];
      if (!clause.looked_up)
        return $sformatf("bundle taken before clause %0d was looked up", clause.number);
      if (exact && !entries.resident(clause))
        return $sformatf("bundle taken before clause %0d was resident", clause.number);
      if (!clause.started) begin
        clause.started = 1;
        started[engine] = clause.number;
        if (clause.takes_silent)
          beyond_open--;
        for (int k = 0; k < 4; k++)
          if (clause.present[k])
            candidates[clause.address[k]]--;
      end
      serve(clause, bundle, delivery.operand, delivery.replays, delivery.reads);
      delivery.clause = clause.number;
      start = taken > pass_end[engine] ? taken : pass_end[engine] + 1;
      delivery.waited = int'(start - taken);
      pass_end[engine] = start + delivery.replays;
      newest_accept[engine] = taken;
      newest_start[engine] = start;
      delivery.due = pass_end[engine] + 6;
      delivery.latency = int'(delivery.due - taken);
      delivery.number = bundle_count[engine]++;
      deliveries[engine].push_back(delivery);
      clause.bundles++;
      if (bundle[LAST_BIT]) begin
        slot_free[engine].push_back(pass_end[engine] + 1);
        if (exact) begin
          entries.release_clause(clause);
          if (auto_advance)
            advance();
        end
        void'(clauses[engine].pop_front());
      end
      return "";
    endfunction

    // The skid register holds the newest bundle from its acceptance until
    // the cycle of its first pass.
    function bit skid_busy(int engine, longint cycle);
      return newest_accept[engine] <= cycle && newest_start[engine] > cycle;
    endfunction

    function int slots_taken(int engine, longint cycle);
      while (slot_free[engine].size() > 0 && slot_free[engine][0] <= cycle)
        void'(slot_free[engine].pop_front());
      return clauses[engine].size() + slot_free[engine].size();
    endfunction

    function bit next_in_clause(int engine);
      return clauses[engine].size() > 0 && clauses[engine][0].started;
    endfunction
  endclass

endpackage
