module kc_l2_model
  import kc_pkg::*;
  import kc_reference::*;
(
  input  logic                      fabric_clk,
  input  logic                      fabric_rst_n,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  input  logic [ENTRY_BITS-1:0]     axi_arid,
  input  logic [7:0]                axi_arlen,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [BEAT_DATA_BITS-1:0] axi_rdata,
  output logic [ENTRY_BITS-1:0]     axi_rid,
  output logic [1:0]                axi_rresp,
  output logic                      axi_rlast
);

  typedef struct {
    int       id;
    address_t address;
    int       generation;
    int       error_beat;
    int       beat;
    longint   ready_at;
  } burst_t;

  kc_image  image;
  kc_random rng;

  // SETTINGS
  int ready_percent = 75;
  int latency_min = 2;
  int latency_max = 14;
  int gap_percent = 10;
  int exokay_percent = 25;
  int hold_cycles = 0;      // arready stays low this long once the next request shows
  bit in_order = 0;
  int stray_id = -1;        // one beat for an ID with no burst
  int reset_lag = 0;        // edges the L2 runs on after the fabric pin falls

  // STATE
  burst_t    bursts[$];
  bit        busy[LOCK_ENTRIES] = '{default: 0};
  l2_event_t events[$];
  longint    cycle = 0;
  int        low_edges = 0;   // edges seen with the fabric pin low
  bit        in_reset = 0;
  bit        showing = 0;
  int        shown_id = 0;
  int        shown_beat = 0;
  bit        shown_stray = 0;
  bit        request_open = 0; // arvalid seen without a handshake yet
  realtime   request_shown = 0.0;
  logic [AXI_ADDR_BITS-1:0] request_address = '0;
  logic [ENTRY_BITS-1:0]    request_id = '0;
  logic [7:0]               request_length = '0;
  int        holding = 0;
  bit        hold_armed = 0;
  longint    beats = 0;
  longint    errors_sent = 0;
  int        crossed_beats = 0; // beats taken at the edge the L2 resets
  int        crossed_last = 0;

  function automatic int outstanding();
    return bursts.size();
  endfunction

  function automatic int find_burst(int id);
    foreach (bursts[i])
      if (bursts[i].id == id)
        return i;
    return -1;
  endfunction

  task automatic present(int index);
    burst_t b = bursts[index];
    bit error = b.beat == b.error_beat;
    showing = 1;
    shown_id = b.id;
    shown_beat = b.beat;
    shown_stray = 0;
    axi_rvalid <= 1;
    axi_rid <= ENTRY_BITS'(b.id);
    axi_rlast <= b.beat == WINDOW_BEATS - 1;
    if (error) begin
      axi_rresp <= rng.range(1) ? 2'd2 : 2'd3;
      axi_rdata <= {8{rng.next()}};
      errors_sent++;
    end else begin
      axi_rresp <= rng.range(99) < exokay_percent ? 2'd1 : 2'd0;
      axi_rdata <= image.beat(b.address, b.generation, b.beat);
    end
  endtask

  task automatic take_beat();
    beats++;
    if (shown_stray) begin
      stray_id = -1;
    end else begin
      automatic int i = find_burst(shown_id);
      bursts[i].beat++;
      bursts[i].ready_at = cycle + (rng.range(99) < gap_percent ? rng.range(4, 1) : 0);
      if (bursts[i].beat == WINDOW_BEATS) begin
        busy[shown_id] = 0;
        events.push_back('{END, shown_id, bursts[i].address, bursts[i].generation, 0, $realtime});
        bursts.delete(i);
      end
    end
    showing = 0;
  endtask

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 0;
  end

  always @(posedge fabric_clk) begin
    cycle++;

    // RESET
    // The ports must be quiet from the third edge after the pin falls until
    // the first edge after it rises. A beat taken at the edge where the L2
    // resets counts as a beat of its burst, and ends it if it is the last.
    // One taken at the second edge may still be dropped by the core side, so
    // its burst may then be requested again.
    if (!fabric_rst_n)
      low_edges++;
    if (low_edges >= 3 && (axi_arvalid || axi_rready))
      fail($sformatf("fabric reset: arvalid %0d rready %0d at edge %0d after the pin fell%s", axi_arvalid, axi_rready,
                     low_edges + fabric_rst_n, fabric_rst_n ? ", first after it rose" : ""));
    if (!fabric_rst_n && low_edges > reset_lag) begin
      if (!in_reset) begin
        if (showing && axi_rready && !shown_stray) begin
          $display("%0t: L2 beat of id %0d, rlast %0d, taken at edge %0d of a fabric reset", $realtime, shown_id, axi_rlast, low_edges);
          crossed_beats++;
          crossed_last += axi_rlast;
        end
        if (showing && axi_rready && !shown_stray && axi_rlast && low_edges >= 2) begin
          automatic int i = find_burst(shown_id);
          events.push_back('{DROPPABLE, shown_id, bursts[i].address, bursts[i].generation, 0, $realtime});
        end
        if (showing && axi_rready)
          take_beat();
        foreach (bursts[i])
          events.push_back('{ABANDON, bursts[i].id, bursts[i].address, 0, 0, $realtime});
        if (request_open)
          events.push_back('{ABANDON, int'(request_id), request_address, 0, request_shown, $realtime});
      end
      in_reset = 1;
      bursts.delete();
      foreach (busy[e])
        busy[e] = 0;
      showing = 0;
      request_open = 0;
      holding = 0;
      axi_arready <= 0;
      axi_rvalid <= 0;
    end else begin
      if (fabric_rst_n) begin
        low_edges = 0;
        in_reset = 0;
      end

      // READ ADDRESS CHECKS
      if (request_open && fabric_rst_n && !(axi_arvalid && axi_araddr == request_address && axi_arid == request_id && axi_arlen == request_length))
        fail($sformatf("arvalid %0d address %h id %0d len %0d changed before arready (shown %h id %0d)",
                       axi_arvalid, axi_araddr, axi_arid, axi_arlen, request_address, request_id));
      if (axi_arvalid) begin
        if (!request_open)
          request_shown = $realtime;
        if (axi_arlen != BURST_LENGTH)
          fail($sformatf("arlen %0d", axi_arlen));
        if (axi_araddr[WINDOW_BYTES_LOG2-1:0] != 0)
          fail($sformatf("araddr %h not window aligned", axi_araddr));
        if (axi_araddr[11:0] + 13'(WINDOW_BEATS * BEAT_DATA_BITS / 8) > 13'd4096)
          fail($sformatf("burst at %h crosses 4 KB", axi_araddr));
        request_address = axi_araddr;
        request_id = axi_arid;
        request_length = axi_arlen;
        request_open = 1;
        if (hold_armed && !axi_arready) begin
          holding = hold_cycles;
          hold_armed = 0;
        end
      end

      // READ ADDRESS HANDSHAKE
      if (axi_arvalid && axi_arready) begin
        burst_t b;
        if (busy[axi_arid])
          fail($sformatf("second burst for id %0d before rlast", axi_arid));
        b.id = int'(axi_arid);
        b.address = axi_araddr;
        b.generation = image.generation_at(axi_araddr);
        b.error_beat = image.error_beat(axi_araddr);
        b.beat = 0;
        b.ready_at = cycle + rng.range(latency_max, latency_min);
        bursts.push_back(b);
        busy[axi_arid] = 1;
        events.push_back('{REQUEST, b.id, b.address, b.generation, request_shown, $realtime});
        request_open = 0;
      end

      // READ DATA HANDSHAKE
      if (axi_rvalid && axi_rready) begin
        take_beat();
        axi_rvalid <= 0;
      end

      // NEXT BEAT
      if (!showing) begin
        int ready[$];
        ready.delete();
        foreach (bursts[i])
          if (bursts[i].ready_at <= cycle)
            ready.push_back(i);
        if (stray_id >= 0 && !busy[stray_id]) begin
          showing = 1;
          shown_stray = 1;
          axi_rvalid <= 1;
          axi_rid <= ENTRY_BITS'(stray_id);
          axi_rlast <= rng.range(1);
          axi_rresp <= 2'd0;
          axi_rdata <= {8{rng.next()}};
        end else if (ready.size() > 0 && rng.range(99) >= gap_percent) begin
          present(in_order ? ready[0] : ready[rng.range(ready.size() - 1)]);
        end
      end

      // READ ADDRESS READY
      if (hold_armed || holding > 0) begin
        if (holding > 0)
          holding--;
        axi_arready <= 0;
      end else begin
        axi_arready <= rng.range(99) < ready_percent;
      end
    end
  end

endmodule
