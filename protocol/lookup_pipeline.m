const
  ENTRIES: 3;
  SLOTS: 1;                       -- clause slots per engine
  WINDOWS: 2;                     -- windows per header
  BUFFERS: 2;
  INDICES: 2;                     -- window indices per buffer
  TAGS: 3;                        -- buffer 1 uses window 0 only
  FORWARDING: 2;                  -- 2 as built, see VICTIM
  PACKETS: true;                  -- engine 0 sends descriptor writes and invalidations
  STARVATION: true;               -- as built, see STARVED ENGINES
  WATCH_WAITS: true;              -- ghost count of locks while a miss waits
  WAIT_BOUND: 4 * WINDOWS + 1;    -- see WAITING

type
  engine_t: 0..1;
  entry_t: 0..ENTRIES-1;
  choice_t: 0..ENTRIES;           -- ENTRIES means none
  rank_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  select_t: 0..WINDOWS-1;
  select_choice_t: 0..WINDOWS;    -- WINDOWS means none
  buffer_t: 0..BUFFERS-1;
  tag_t: 0..TAGS-1;               -- buffer * INDICES + window index
  size_t: 0..INDICES;
  taken_t: 0..WINDOWS;
  wait_t: 0..WAIT_BOUND+1;        -- saturates one above the bound

  fill_t: enum { FREE, FILLING, RESIDENT };
  clause_t: enum { EMPTY, WAITING, LOCKING, LOCKED, ISSUED };
  packet_t: enum { NO_PACKET, SHOWN, DESCRIPTOR, INVALIDATE_WINDOW, INVALIDATE_BUFFER };

  window_r: record
    valid: boolean;
    tag: tag_t;
    locked: boolean;
    entry: entry_t;
    zero: boolean;                -- descriptor when locked
  end;

  packet_r: record
    kind: packet_t;
    buffer: buffer_t;
    tag: tag_t;
  end;

var
  fill: array [entry_t] of fill_t;
  tag: array [entry_t] of tag_t;
  stale: array [entry_t] of boolean;
  zero: array [entry_t] of boolean;
  lock: array [entry_t] of array [engine_t] of array [slot_t] of boolean;
  released: array [rank_t] of entry_t;       -- least recently released first
  size: array [buffer_t] of size_t;           -- fixed, a descriptor write only marks stale

  clause: array [engine_t] of array [slot_t] of clause_t;
  window: array [engine_t] of array [slot_t] of array [select_t] of window_r;
  head: array [engine_t] of slot_t;
  count: array [engine_t] of slot_count_t;
  priority: engine_t;                        -- round robin, next engine to win
  starved: array [engine_t] of boolean;      -- miss found no victim in the last cycle
  request_pending: boolean;                  -- fetch at the last edge, burst address loading
  waited: array [engine_t] of wait_t;        -- ghost, the other engine's locks during a miss

  packet: array [engine_t] of packet_r;      -- held at the clause interface

-- TAGS AND DESCRIPTORS

function buffer_of(t: tag_t): buffer_t;
begin
  return t / INDICES;
end;

function beyond(t: tag_t): boolean;
begin
  return t % INDICES >= size[buffer_of(t)];
end;

-- ENTRIES

function unlocked(x: entry_t): boolean;
begin
  for e: engine_t do
    for s: slot_t do
      if lock[x][e][s] then
        return false;
      endif;
    end;
  end;
  return true;
end;

function matches(x: entry_t; t: tag_t): boolean;
begin
  return fill[x] != FREE & !stale[x] & tag[x] = t;
end;

function candidate(x: entry_t): boolean;
begin
  return fill[x] = RESIDENT & !stale[x] & unlocked(x);
end;

procedure free_entry(x: entry_t);
begin
  fill[x] := FREE;
  undefine tag[x];
  stale[x] := false;
  zero[x] := false;
end;

procedure stamp(x: entry_t);
var p: rank_t;
begin
  for r: rank_t do
    if released[r] = x then
      p := r;
    endif;
  end;
  for r: rank_t do
    if r >= p & r < ENTRIES-1 then
      released[r] := released[r+1];
    endif;
  end;
  released[ENTRIES-1] := x;
end;

-- Only the order among victim candidates is kept. Every other entry is
-- stamped again on its release before it can be chosen.
procedure forget_order();
var order: array [rank_t] of entry_t;
    n: entry_count_t;
begin
  n := 0;
  for x: entry_t do
    if !candidate(x) then
      order[n] := x;
      n := n + 1;
    endif;
  end;
  for r: rank_t do
    if candidate(released[r]) then
      order[n] := released[r];
      n := n + 1;
    endif;
  end;
  released := order;
end;

-- CLAUSE QUEUES

function slot_at(e: engine_t; k: slot_t): slot_t;
begin
  return (head[e] + k) % SLOTS;
end;

function at_port(e: engine_t; s: slot_t): boolean;
begin
  return clause[e][s] = WAITING | clause[e][s] = LOCKING;
end;

function searching(e: engine_t): boolean;
begin
  for k: slot_t do
    if k < count[e] & at_port(e, slot_at(e, k)) then
      return true;
    endif;
  end;
  return false;
end;

function search_slot(e: engine_t): slot_t;
begin
  for k: slot_t do
    if k < count[e] & at_port(e, slot_at(e, k)) then
      return slot_at(e, k);
    endif;
  end;
  error "no clause at the search port";
  return 0;
end;

function missing(e: engine_t; s: slot_t; w: select_t): boolean;
begin
  return window[e][s][w].valid & !window[e][s][w].locked;
end;

function all_locked(e: engine_t; s: slot_t): boolean;
begin
  for w: select_t do
    if missing(e, s, w) then
      return false;
    endif;
  end;
  return true;
end;

function hit_entry(e: engine_t; s: slot_t; w: select_t): choice_t;
begin
  if missing(e, s, w) then
    for x: entry_t do
      if matches(x, window[e][s][w].tag) then
        return x;
      endif;
    end;
  endif;
  return ENTRIES;
end;

procedure note_lock(e: engine_t; s: slot_t; w: select_t; x: entry_t);
begin
  lock[x][e][s] := true;
  window[e][s][w].locked := true;
  window[e][s][w].entry := x;
  window[e][s][w].zero := beyond(window[e][s][w].tag);
end;

function miss_window(e: engine_t): select_choice_t;
var s: slot_t;
begin
  if searching(e) then
    s := search_slot(e);
    for w: select_t do
      if missing(e, s, w) & hit_entry(e, s, w) = ENTRIES then
        return w;
      endif;
    end;
  endif;
  return WINDOWS;
end;

function wants_entry(e: engine_t): boolean;
begin
  return miss_window(e) != WINDOWS;
end;

function wants_packet(e: engine_t): boolean;
begin
  return !searching(e) & packet[e].kind != NO_PACKET;
end;

-- ALLOCATOR

function lock_allowed(e: engine_t): boolean;
begin
  return searching(e) & !starved[1 - e];
end;

-- FORWARDING 2 is the design. 1 keeps out only the allocating engine's own
-- hits and 0 none, and both must fail. With 1 the victim depends on the
-- engine, because it is found before the grant.
function victim(e: engine_t): choice_t;
var kept: array [entry_t] of boolean;
    x: choice_t;
begin
  for y: entry_t do
    if fill[y] = FREE then
      return y;
    endif;
    kept[y] := false;
  end;
  for f: engine_t do
    if lock_allowed(f) & (FORWARDING = 2 | (FORWARDING = 1 & f = e)) then
      for w: select_t do
        x := hit_entry(f, search_slot(f), w);
        if x != ENTRIES then
          kept[x] := true;
        endif;
      end;
    endif;
  end;
  for r: rank_t do
    if candidate(released[r]) & !kept[released[r]] then
      return released[r];
    endif;
  end;
  return ENTRIES;
end;

-- A miss asks only in a cycle in which it can allocate. The fill request
-- register loads the burst address in the cycle after a fetch, so a miss
-- that fetches cannot ask in that cycle.
function allocation_ready(e: engine_t): boolean;
begin
  if !wants_entry(e) | victim(e) = ENTRIES then
    return false;
  endif;
  return !request_pending | beyond(window[e][search_slot(e)][miss_window(e)].tag);
end;

function asks(e: engine_t): boolean;
begin
  return wants_packet(e) | allocation_ready(e);
end;

function headers_named(): boolean;
begin
  for e: engine_t do
    if searching(e) & clause[e][search_slot(e)] = WAITING then
      return false;
    endif;
  end;
  return true;
end;

function packet_granted(e: engine_t): boolean;
begin
  return headers_named() & wants_packet(e) & (priority = e | !asks(1 - e));
end;

-- ENVIRONMENT

-- A queued header is not read before it reaches the search port, and a
-- packet is not read before its grant, so their contents are chosen then,
-- before the edge that first uses them.
function named(): boolean;
begin
  if !headers_named() then
    return false;
  endif;
  for e: engine_t do
    if packet[e].kind = SHOWN & packet_granted(e) then
      return false;
    endif;
  end;
  return true;
end;

startstate
begin
  for x: entry_t do
    free_entry(x);
    for e: engine_t do
      for s: slot_t do
        lock[x][e][s] := false;
      end;
    end;
    released[x] := x;
  end;
  size[0] := 1;                              -- tag 1 reads as zero
  size[1] := INDICES;
  for e: engine_t do
    for s: slot_t do
      clause[e][s] := EMPTY;
    end;
    undefine window[e];
    head[e] := 0;
    count[e] := 0;
    undefine packet[e];
    packet[e].kind := NO_PACKET;
  end;
  priority := 0;
  for e: engine_t do
    starved[e] := false;
  end;
  request_pending := false;
  undefine waited;
end;

ruleset e: 0..0 do
  rule "packet shown"
    PACKETS & packet[e].kind = NO_PACKET
  ==>
  begin
    packet[e].kind := SHOWN;
  end;
end;

ruleset e: engine_t; first: tag_t; second: 0..TAGS do
  rule "header reaches the search port"
    (WINDOWS > 1 | second = TAGS) & searching(e) & clause[e][search_slot(e)] = WAITING
  ==>
  var s: slot_t;
  begin
    s := search_slot(e);
    clause[e][s] := LOCKING;
    for w: select_t do
      window[e][s][w].valid := false;
      window[e][s][w].locked := false;
    end;
    window[e][s][0].valid := true;
    window[e][s][0].tag := first;
    if second < TAGS then
      window[e][s][1].valid := true;
      window[e][s][1].tag := second;
    endif;
  end;
end;

ruleset e: engine_t; b: buffer_t do
  rule "descriptor write named"
    packet[e].kind = SHOWN & packet_granted(e)
  ==>
  begin
    packet[e].kind := DESCRIPTOR;
    packet[e].buffer := b;
  end;
end;

ruleset e: engine_t; t: tag_t do
  rule "invalidate window named"
    packet[e].kind = SHOWN & packet_granted(e)
  ==>
  begin
    packet[e].kind := INVALIDATE_WINDOW;
    packet[e].buffer := buffer_of(t);
    packet[e].tag := t;
  end;
end;

ruleset e: engine_t; b: buffer_t do
  rule "invalidate buffer named"
    packet[e].kind = SHOWN & packet_granted(e)
  ==>
  begin
    packet[e].kind := INVALIDATE_BUFFER;
    packet[e].buffer := b;
  end;
end;

-- ONE CLOCK EDGE
-- The inputs of the edge are the rule's parameters. Every decision below
-- reads the registered state, and the writes follow them.

-- A header is taken at an edge with a free slot and no packet ahead of
-- it, so a header held at the interface is not modelled.
function input_ok(e: engine_t; header: boolean; release: boolean): boolean;
begin
  return (!header | (count[e] < SLOTS & packet[e].kind = NO_PACKET))
       & (!release | (count[e] > 0 & clause[e][head[e]] = ISSUED));
end;

ruleset header0: boolean; header1: boolean; release0: boolean; release1: boolean;
        last_beat: choice_t do
rule "clock"
  (last_beat = ENTRIES | fill[last_beat] = FILLING)
  & input_ok(0, header0, release0) & input_ok(1, header1, release1)
  & named()
==>
var
  port: array [engine_t] of boolean;
  port_slot: array [engine_t] of slot_t;
  hit: array [engine_t] of array [select_t] of choice_t;
  ask: array [engine_t] of select_choice_t;
  allowed: array [engine_t] of boolean;
  entry_request: array [engine_t] of boolean;
  ready: array [engine_t] of boolean;
  packet_request: array [engine_t] of boolean;
  request: array [engine_t] of boolean;
  granted: boolean;
  winning: engine_t;
  packet_cycle: boolean;
  kept: array [engine_t] of array [entry_t] of boolean;
  found: array [engine_t] of choice_t;
  v: choice_t;
  fetch: boolean;
  oldest: choice_t;
  taken: array [engine_t] of taken_t;
  issue: array [engine_t] of array [slot_t] of boolean;
  last_release: array [entry_t] of boolean;
  accept: array [engine_t] of boolean;
  releasing: array [engine_t] of boolean;
  s: slot_t;
  b: buffer_t;
begin
  releasing[0] := release0;
  releasing[1] := release1;
  accept[0] := header0;
  accept[1] := header1;

  -- SEARCH PORTS
  for e: engine_t do
    port[e] := searching(e);
    ask[e] := WINDOWS;
    if port[e] then
      port_slot[e] := search_slot(e);
      for w: select_t do
        hit[e][w] := hit_entry(e, port_slot[e], w);
      end;
      for w: select_t do
        if ask[e] = WINDOWS & missing(e, port_slot[e], w) & hit[e][w] = ENTRIES then
          ask[e] := w;
        endif;
      end;
    else
      undefine port_slot[e];
      undefine hit[e];
    endif;
    allowed[e] := port[e] & !starved[1 - e];
    entry_request[e] := ask[e] != WINDOWS;
    packet_request[e] := !port[e] & packet[e].kind != NO_PACKET;
  end;

  -- VICTIM
  -- The same choice as victim(), from the hits found above.
  for e: engine_t do
    for x: entry_t do
      kept[e][x] := false;
    end;
    for f: engine_t do
      if allowed[f] & (FORWARDING = 2 | (FORWARDING = 1 & f = e)) then
        for w: select_t do
          if hit[f][w] != ENTRIES then
            kept[e][hit[f][w]] := true;
          endif;
        end;
      endif;
    end;
  end;
  oldest := ENTRIES;
  for e: engine_t do
    found[e] := ENTRIES;
  end;
  for x: entry_t do
    if fill[x] = FREE & found[0] = ENTRIES then
      found[0] := x;
      found[1] := x;
    endif;
  end;
  for r: rank_t do
    if oldest = ENTRIES & candidate(released[r]) then
      oldest := released[r];
    endif;
    for e: engine_t do
      if found[e] = ENTRIES & candidate(released[r]) & !kept[e][released[r]] then
        found[e] := released[r];
      endif;
    end;
  end;

  -- ALLOCATOR
  for e: engine_t do
    ready[e] := false;
    if entry_request[e] & found[e] != ENTRIES then
      ready[e] := !request_pending | beyond(window[e][port_slot[e]][ask[e]].tag);
    endif;
    request[e] := ready[e] | packet_request[e];
  end;
  granted := false;
  if request[priority] then
    granted := true;
    winning := priority;
  else
    for e: engine_t do
      if !granted & request[e] then
        granted := true;
        winning := e;
      endif;
    end;
  endif;
  if request[0] & request[1] then
    priority := 1 - priority;
  endif;
  packet_cycle := granted & packet_request[winning];
  v := ENTRIES;
  fetch := false;
  if granted & !packet_cycle then
    v := found[winning];
    fetch := !beyond(window[winning][port_slot[winning]][ask[winning]].tag);
  endif;

  cover "full-table wait"
    exists e: engine_t do entry_request[e] & found[e] = ENTRIES end;
  cover "a same-cycle hit takes the oldest entry out of victim choice"
    FORWARDING = 0
    | exists e: engine_t do entry_request[e] & oldest != ENTRIES & kept[e][oldest] end;
  cover "a fetching miss waits for the fill request register"
    exists e: engine_t do entry_request[e] & found[e] != ENTRIES & !ready[e] end;
  -- never reached with one slot per engine
  cover "hits wait while the other engine is starved"
    !STARVATION | SLOTS = 1 | exists e: engine_t do
      port[e] & !allowed[e] & exists w: select_t do hit[e][w] != ENTRIES end
    end;

  -- ISSUE AND RELEASE
  for e: engine_t do
    for t: slot_t do
      issue[e][t] := clause[e][t] = LOCKED
        & forall w: select_t do
            !window[e][t][w].valid | fill[window[e][t][w].entry] = RESIDENT
          end;
    end;
  end;
  for x: entry_t do
    last_release[x] := !unlocked(x)
      & forall e: engine_t do forall t: slot_t do
          !lock[x][e][t] | (releasing[e] & t = head[e])
        end end;
  end;

  -- WRITES

  for e: engine_t do
    taken[e] := 0;
    for t: slot_t do
      if issue[e][t] then
        clause[e][t] := ISSUED;
      endif;
    end;
  end;

  if last_beat != ENTRIES then
    fill[last_beat] := RESIDENT;
  endif;

  if v != ENTRIES then
    assert fill[v] = FREE | (fill[v] = RESIDENT & !stale[v] & unlocked(v))
      "victim is filling, stale or locked";
    s := port_slot[winning];
    for w: select_t do
      if w < ask[winning] & missing(winning, s, w) & hit[winning][w] = ENTRIES then
        error "allocation out of window order";
      endif;
    end;
    free_entry(v);
    tag[v] := window[winning][s][ask[winning]].tag;
    if beyond(tag[v]) then
      fill[v] := RESIDENT;
      zero[v] := true;
    else
      fill[v] := FILLING;
    endif;
    note_lock(winning, s, ask[winning], v);
    taken[winning] := 1;
  endif;

  if !packet_cycle then
    for e: engine_t do
      if allowed[e] then
        for w: select_t do
          if hit[e][w] != ENTRIES then
            note_lock(e, port_slot[e], w, hit[e][w]);
            taken[e] := taken[e] + 1;
          endif;
        end;
      endif;
    end;
  endif;

  if packet_cycle then
    for t: slot_t do
      assert !at_port(winning, t) "packet passed a header still locking";
    end;
    b := packet[winning].buffer;
    switch packet[winning].kind
    case DESCRIPTOR:
      for x: entry_t do
        if fill[x] != FREE & buffer_of(tag[x]) = b then
          stale[x] := true;
        endif;
      end;
    case INVALIDATE_WINDOW:
      for x: entry_t do
        if matches(x, packet[winning].tag) then
          stale[x] := true;
        endif;
      end;
    case INVALIDATE_BUFFER:
      for x: entry_t do
        if fill[x] != FREE & buffer_of(tag[x]) = b then
          stale[x] := true;
        endif;
      end;
    else
      error "packet granted before it was named";
    endswitch;
    undefine packet[winning];
    packet[winning].kind := NO_PACKET;
  endif;

  -- WAITING MISSES
  -- A miss that took no lock at this edge adds the other engine's new
  -- locks to its count, and any lock of its own clause ends the wait.
  for e: engine_t do
    if WATCH_WAITS & entry_request[e] & taken[e] = 0 then
      if isundefined(waited[e]) then
        waited[e] := 0;
      endif;
      if waited[e] + taken[1 - e] > WAIT_BOUND then
        waited[e] := WAIT_BOUND + 1;
      else
        waited[e] := waited[e] + taken[1 - e];
      endif;
    else
      undefine waited[e];
    endif;
  end;

  for e: engine_t do
    if accept[e] then
      clause[e][slot_at(e, count[e])] := WAITING;
      count[e] := count[e] + 1;
    endif;
  end;

  for e: engine_t do
    if releasing[e] then
      s := head[e];
      for x: entry_t do
        lock[x][e][s] := false;
      end;
      clause[e][s] := EMPTY;
      undefine window[e][s];
      head[e] := (s + 1) % SLOTS;
      count[e] := count[e] - 1;
    endif;
  end;
  for x: entry_t do
    if last_release[x] then
      stamp(x);
    endif;
  end;

  for e: engine_t do
    if port[e] & clause[e][port_slot[e]] = LOCKING & all_locked(e, port_slot[e]) then
      clause[e][port_slot[e]] := LOCKED;
    endif;
  end;

  for x: entry_t do
    if stale[x] & fill[x] = RESIDENT & unlocked(x) then
      free_entry(x);
    endif;
  end;
  forget_order();

  -- STARVED ENGINES
  -- An engine whose miss found no victim holds the other engine's hits in
  -- the next cycle. They neither lock nor leave victim choice, so the other
  -- engine's locked clauses run and release without being replaced.
  -- Both registers act only on a clause at a search port, so they are kept
  -- only while one is there, to keep the state space small.
  for e: engine_t do
    starved[e] := STARVATION & entry_request[e] & found[e] = ENTRIES & searching(1 - e);
  end;
  request_pending := fetch & exists e: engine_t do searching(e) end;
end;
end;

-- OWNERSHIP

function maps(e: engine_t; s: slot_t; x: entry_t): boolean;
begin
  for w: select_t do
    if window[e][s][w].valid & window[e][s][w].locked & window[e][s][w].entry = x then
      return true;
    endif;
  end;
  return false;
end;

-- a locked window names an entry holding its tag, and zero as when locked
function window_ok(e: engine_t; s: slot_t; w: select_t): boolean;
var x: entry_t;
begin
  if !window[e][s][w].valid | !window[e][s][w].locked then
    return true;
  endif;
  x := window[e][s][w].entry;
  return fill[x] != FREE & lock[x][e][s] & tag[x] = window[e][s][w].tag
       & zero[x] = window[e][s][w].zero;
end;

function locks_ok(): boolean;
begin
  for e: engine_t do
    for s: slot_t do
      for x: entry_t do
        if lock[x][e][s] & (clause[e][s] = EMPTY | clause[e][s] = WAITING | !maps(e, s, x)) then
          return false;
        endif;
      end;
      if clause[e][s] != EMPTY & clause[e][s] != WAITING then
        for w: select_t do
          if !window_ok(e, s, w) then
            return false;
          endif;
        end;
      endif;
    end;
  end;
  return true;
end;

function entries_ok(): boolean;
begin
  for x: entry_t do
    if fill[x] = FILLING & unlocked(x) then
      return false;
    endif;
    if fill[x] = FREE & stale[x] then
      return false;
    endif;
    for y: entry_t do
      if x < y & fill[x] != FREE & fill[y] != FREE & !stale[x] & !stale[y] & tag[x] = tag[y] then
        return false;
      endif;
    end;
  end;
  return true;
end;

invariant "lock bits and slot maps agree, and a locked window holds its own tag"
  locks_ok();

invariant "no two live entries hold one tag, and every fill has a holder"
  entries_ok();

-- DATA

invariant "an issued clause reads resident entries of its own windows"
  forall e: engine_t do forall s: slot_t do
    clause[e][s] != ISSUED
    | forall w: select_t do
        !window[e][s][w].valid | fill[window[e][s][w].entry] = RESIDENT
      end
  end end;

-- ORDER

function order_ok(): boolean;
var behind: boolean;
begin
  for e: engine_t do
    behind := false;
    for k: slot_t do
      if k < count[e] then
        if behind & !at_port(e, slot_at(e, k)) then
          return false;
        endif;
        if behind & clause[e][slot_at(e, k)] = LOCKING then
          return false;
        endif;
        if at_port(e, slot_at(e, k)) then
          behind := true;
        endif;
      elsif clause[e][slot_at(e, k)] != EMPTY then
        return false;
      endif;
    end;
  end;
  return true;
end;

invariant "headers lock in order and only the search port locks"
  order_ok();

-- WAITING

-- At an edge the other engine locks at most WINDOWS windows, all in the
-- clause at its search port. While a miss waits, its hits lock only at the
-- first edge and at the edge after one that had a victim which the miss did
-- not take. A miss passes a victim at most three times: in the one turn that
-- the round robin lets the other engine win, and in the two cycles in which
-- the fill request register is busy, after a fetch just before the wait and
-- after a fetch granted in that turn. Four edges of hits and the allocation
-- of that turn give the bound.
invariant "the other engine takes a bounded number of locks while a miss waits"
  forall e: engine_t do isundefined(waited[e]) | waited[e] <= WAIT_BOUND end;

-- DEADLOCK

-- Issue after locking waits only for fills, which the message model
-- checks, so the target here is the end of locking.
liveness "every clause finishes locking"
  forall e: engine_t do !searching(e) end;

-- CASES THAT MUST BE REACHED

cover "both engines ask the allocator in one cycle"
  exists e: engine_t do exists f: engine_t do
    e != f & searching(e) & searching(f)
    & clause[e][search_slot(e)] = LOCKING & clause[f][search_slot(f)] = LOCKING
  end end;

cover "stale entry still filling"
  !PACKETS | exists x: entry_t do fill[x] = FILLING & stale[x] end;
