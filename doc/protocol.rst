Lompoc-KC protocol models
=========================

The lock table is shared by both engines, and the refill path crosses into the fabric clock. Locks, fills, stale marks, releases, packets and the two resets all meet on its entries. We model-checked this protocol in Murphi before the lock-table RTL, with two models: one of the messages between the units and one of the lookup pipeline cycle by cycle. The rules they check are those of Lompoc-KC architecture (Lock table and clauses, Refill, Resets) and Lompoc-KC interface (Clause interface, AXI read port, Meetings on one resource, Resets). Where the models forced a choice, the choice is listed below and the interface specification follows it.

Both models run with ``make model``, outside CI. The checker is rumur (v2025.02.02, Debian package ``rumur``), with its C compiled by ``cc -O2 -mcx16`` and run on four threads. Generated files and logs go to ``build/protocol/``.

Message model
-------------

``protocol/lock_messages.m`` has the two engines' clause streams, the lock table, the core side of the refill unit, the request and response FIFOs, the fabric side and L2. Every step of every unit is one rule, so the units interleave in every order. It covers:

* headers, lookups, hits and allocations, with lookup strictly in order per engine and only the oldest unlocked header at the search port;
* descriptor writes, invalidate window and invalidate buffer, held at the clause interface until every earlier header of that engine has locked;
* issue, and release by the last bundle in slot order, with the release stamp for victim choice;
* refill requests in allocation order, AR acceptance, beats of different IDs in any order, error responses on any beat, and the last beat;
* a core reset alone and a fabric reset alone, each with the FIFO handshake: the domain entering reset freezes and raises its flag, the other side stops and acknowledges, then both halves of both FIFOs clear;
* after a core reset, the fabric side's count of unfinished bursts, the drain of their beats and the hold on new requests;
* after a fabric reset, the lost bursts and the core side's requeue of every filling entry whose request had left its queue.

A message that its receiver does not expect stops the run with an error. These are a beat for an entry whose request was never sent, a beat past the window, a last beat before the window is complete, an AR whose ID still has a burst at L2 or a beat in the response FIFO, a refill queue naming an entry that is not waiting, a packet that passes a header still locking, and an allocation out of order. The one message that is dropped by rule is a beat whose ID names an entry that is not filling.

Data is named by the address it came from. A window's address is its tag with the base of its buffer, every beat carries the address of its burst, and an entry keeps the address captured at allocation. When a window is locked we record what its descriptor then says (the base, or zero when the window lies beyond the buffer's size). A clause that has issued must find, for each window, an entry with that tag, that address and every beat from its own burst, or the zero bit when the descriptor said zero or a beat failed.

Pipeline model
--------------

``protocol/lookup_pipeline.m`` has both engines' search ports, the shared allocator and the whole table (tag, fill state, stale bit, zero bit, lock bit per engine and clause slot, release order). One rule is one rising edge of ``core_clk``. Every decision in it is computed from the registered state (the hits of both ports, the requests, the grant, the victim, issue, the release stamps), and the writes follow. Its inputs for the edge are the rule's parameters: a header taken by each engine, the last bundle of each engine's running clause, and the last beat of at most one filling entry.

The pipeline has exactly one same-cycle forwarding. An entry that either search port hits in a cycle is not a victim candidate in that cycle. The constant ``FORWARDING`` selects it (2 as built, 1 for the allocating engine's own hits only, 0 for none), and both weaker settings fail.

The allocator in the pipeline model follows the lock table as built. A miss asks for the grant only in a cycle in which it can allocate. A free entry or a victim candidate must exist, and a window that has to be fetched also needs room in the fill request register. The register loads the burst address in the cycle after a fetch, so a fetching miss cannot ask in that cycle. The round-robin pointer moves only in a cycle in which both engines ask in this sense or with packets.

An engine whose miss finds no victim is starved in the next cycle. While an engine is starved, the other engine's hits neither lock nor leave victim choice. That engine's header then waits at its search port while its locked clauses run and release, and the entries they free can go to the starved miss. The constant ``STARVATION`` switches the rule off.

A ghost count follows each waiting miss. At every edge at which the miss asks and its clause takes no lock, the count adds the windows that the other engine locks. Any lock of the waiting clause ends the wait and undefines the count. The count saturates one above its bound. The constant ``WATCH_WAITS`` leaves it out of the three-tag run, where it would take the run close to five minutes.

The message model has no cycles and no arbiter. Its search port takes the hits and a victim in one step, and a search that finds no victim changes nothing, so neither rule alters it.

What the pipeline leaves to the message model:

* Fills complete in one step (the last beat), with no error response, because the beats are checked in the message model.
* The descriptors are fixed, with buffer 0 one window long so that one tag reads as zero. A descriptor write therefore only marks its buffer stale, which on the table is the same as an invalidate buffer. New bases and sizes only affect later allocations, which the message model checks.
* There are no resets.

Sizes
-----

Three entries is the smallest table in which a header of two windows can meet a full table, and two windows per header is the smallest at which the table could deadlock. Each run below is the smallest at which the requests of its part collide. A run that went past five minutes was cut down until it fit, and the table says what each run leaves out.

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - slots per engine
     - windows per header
     - tags
     - leaves out
   * - message, lock table
     - 3
     - 1
     - 2
     - 3
     - refill path (a fill is one step), error responses, zero windows, descriptor bases, resets
   * - message, clause queue
     - 2
     - 2
     - 1
     - 3
     - as the lock table run, and headers of two windows
   * - message, refill and resets
     - 2
     - 1
     - 1
     - 2 (one buffer)
     - headers of two windows, the full-table wait
   * - pipeline
     - 3
     - 1
     - 2
     - 3
     - packets from engine 1, two clause slots
   * - pipeline, four tags
     - 3
     - 1
     - 2
     - 4
     - packets
   * - pipeline, two slots
     - 2
     - 2
     - 1
     - 3
     - packets, headers of two windows

One engine can hold off the other's miss only with overlapping clauses, where a new clause hits an entry in the cycle after an older clause of the same engine releases it. This needs two clause slots, so the one-slot runs cannot show it. With two slots and two windows per header, two entries would deadlock (each search port holding one entry and waiting for a second), and at three entries the run without the rule found no counterexample within 30 minutes (63 million states). We therefore check the rule at two entries with one window per header. The waiting engine then holds one entry in an issued clause, and the other engine's one-window clauses can keep the second entry locked. One entry would show the fault too, but there a fetch always leaves no victim, so several covers cannot be met. At three entries with one window per header no engine can be held off.

Common to all runs: two engines, two beats per window, buffers of two windows (the third tag is window 0 of buffer 1), one request FIFO entry and one response FIFO entry. The refill run has two bases and writes size 1 over a reset size of 0, so both fetched and zero windows occur. We did not model a header with no valid window, overlapping resets (a reset of one domain during the other's handshake), both resets together, or the front end between issue and the release of the last bundle.

Four reductions keep the state space small without removing behaviour:

* A queued header is not read until it reaches the search port, so its windows are chosen there. Likewise a packet's contents are chosen when it executes (message model) or just before its grant (pipeline), and ``rresp`` when the core pops the beat.
* Only the order among victim candidates is kept in the release order. Every other entry is stamped again on its release before it can be chosen.
* In the message model the engines are a scalarset, so states that differ only by swapping the engines are explored once. The pipeline keeps the engines distinct, because the arbiter starts with engine 0.
* Runs without resets need no watch (see below).

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - where
   * - a locked window's entry holds its tag, and the entry's lock bit and the clause's slot map agree
     - invariant
     - both
   * - no two entries that are neither free nor stale hold one tag
     - invariant
     - both
   * - a filling entry has a lock bit, so its holder cannot release before the last beat
     - invariant
     - both
   * - a victim is free, or resident, not stale and unlocked
     - assertion
     - both
   * - an issued clause reads, for each window, its own tag's data from the base it was locked under, or zero as the rules say
     - invariant
     - message
   * - outside a reset handshake, every request, AR, burst and beat that can reach the core belongs to the current fill of the entry it names
     - invariant
     - message
   * - an AR is never accepted for an ID with a burst at L2 or a beat in the response FIFO
     - error
     - message
   * - headers lock in order, only the search port's header holds locks, and allocation takes the lowest missing window of that header
     - invariant and assertion
     - both
   * - a packet executes only when no earlier header of its engine is locking
     - assertion
     - both
   * - while a miss waits, the other engine locks at most 4 x WINDOWS + 1 windows
     - invariant
     - pipeline (four tags, two slots)
   * - the oldest clause of each engine finishes locking and issues
     - liveness
     - message
   * - every clause finishes locking
     - liveness
     - pipeline
   * - no state without a successor
     - deadlock check (rumur, stuck)
     - both

Liveness in rumur means that from every reachable state a state with the property can still be reached. Without resets a clause leaves the queue only by issuing, so the property is that every clause present has issued. With resets a core reset would reach that trivially. So a ghost watch may mark the clause at a search port, a core reset is not allowed while it is watched, and the property is that the watch ends because that clause issued. In the pipeline model the target is the end of locking, because issue then waits only for fills, and the message model checks those.

Liveness in rumur cannot find a miss that waits for ever, because a state in which the miss got its entry can always still be reached. The ghost count checks instead that the other engine cannot keep locking while the miss waits. Its bound follows from the starvation rule:

* At one edge the other engine locks at most WINDOWS windows, because only the clause at its search port locks.
* Its hits lock only at the first edge of the wait and at an edge that follows one in which a victim existed and the miss did not take it.
* The miss loses the grant with a victim at most once in a wait. The pointer then moves to the waiting engine and stays there, since it moves only when both engines ask, and with the pointer at its engine the waiting miss wins.
* A victim also goes untaken when the fill request register is loading after a fetch. That happens at most twice in a wait, after a fetch just before the wait and after a fetch granted to the other engine in its one turn. The other engine cannot fetch at any other time in the wait, because whenever it can, the waiting miss asks as well.

This gives at most four edges of hits and the allocation of the lost turn, or 4 x WINDOWS + 1 windows. The bound is 5 in the two-slot run, 9 in the four-tag run and 17 at the four windows per header of the built table. The largest count reached is 3 in the two-slot run and 2 in the four-tag run.

The check proves, at the sizes run, that a waiting miss is held off only by clauses that were locked when its wait began and by a bounded number of new locks. With the liveness property, the wait therefore ends once those clauses release. It does not bound the wait in cycles, because the model lets a clause run for any time before its last bundle. It counts locks only, not packets, which hold both search ports for a cycle but lock nothing. A hit that waits because the other engine is starved is not counted either, since that wait ends when the other engine's miss is served. The argument above carries the bound to the built sizes, and the model does not check those sizes.

Each run must also reach certain cases, checked with rumur's ``cover``: the full-table wait, a stale mark on a filling entry, an issued clause holding a stale entry, both engines holding one entry, an error-zeroed window at issue, a drain after a core reset with a burst outstanding, a fabric reset with a refill in flight, both engines asking the allocator in one cycle, and a same-cycle hit taking the oldest entry out of victim choice. A run that leaves a feature out counts its covers as met.

Results
-------

``make model`` ran every run in 7 min 49 s of wall time on a shared machine, compilation included. Each run below passed every property and met every cover. The last three must fail, and ``make model`` fails if any of them passes or fails another property.

.. list-table::
   :header-rows: 1

   * - run (make target)
     - states
     - rules fired
     - time
     - result
   * - message, lock table (``model-lock-table``)
     - 705,904
     - 5,994,584
     - 59 s
     - pass
   * - message, clause queue (``model-clause-queue``)
     - 625,542
     - 5,062,026
     - 51 s
     - pass
   * - message, refill and resets (``model-refill``)
     - 1,046,060
     - 9,522,808
     - 43 s
     - pass
   * - pipeline (``model-pipeline``)
     - 2,787,771
     - 8,705,946
     - 178 s
     - pass
   * - pipeline, four tags (``model-pipeline-wide``)
     - 496,506
     - 1,296,162
     - 49 s
     - pass
   * - pipeline, two slots (``model-pipeline-slots``)
     - 163,131
     - 578,417
     - 16 s
     - pass
   * - pipeline, ``FORWARDING`` 0 (``model-no-forwarding``)
     - 42,769
     - 72,382
     - 0 s
     - fails ownership, case 1
   * - pipeline with four tags, ``FORWARDING`` 1 (``model-own-forwarding``)
     - 42,790
     - 68,786
     - 1 s
     - fails ownership, case 2
   * - pipeline with two slots, ``STARVATION`` false (``model-no-starvation``)
     - 160,181
     - 523,950
     - 5 s
     - fails the wait bound, case 8

The message model takes 153 s over its three runs and the pipeline model 243 s over its three passing runs. Most of each pipeline run is rumur's liveness proof. The failing runs stop at the first counterexample, and their state counts vary from run to run because the four threads explore in no fixed order. The dropped-beat rule was never used: in 1.05 million states of the refill run no beat reached the core for an entry that was not filling, because each FIFO is cleared by the handshake before the entry can change.

Decisions
---------

The rules left these open. Each model follows the choice below, and so must the RTL.

* A descriptor write or invalidation waits at the clause interface with ``seqN_clause_ready`` low, so later headers wait behind it.
* A miss asks the allocator only in a cycle in which it can allocate, with a victim and, for a window that must be fetched, room in the fill request register. The round-robin pointer moves only in a cycle in which both engines ask in this sense or with packets. A lone request is granted whatever the pointer says.
* An engine whose miss finds no victim in a cycle is starved in the next cycle, also when a packet holds the search ports. The other engine's hits then lock nothing and stay in victim choice. When both engines are starved, no hit locks until a miss allocates.
* A header taken at an edge reaches the search port in the next cycle. A packet taken at an edge asks the allocator from the next cycle, or from the cycle after the last earlier header finished locking if that is later.
* A hit's lock, an allocation and a stale mark are written at the end of the cycle, so the other engine sees them in the next cycle. The only same-cycle forwarding is the one above, and it covers the hits of both ports, including the allocating engine's own other windows.
* A clause becomes locked at the end of the cycle of its last lock and issues one cycle later at the earliest. A later clause of an engine may issue before an earlier one that waits for a fill, and its bundles still follow in slot order.
* The release stamp is taken from the registered lock bits and the releasing slots. An entry whose last lock is released is stamped even if a hit locks it again in the same cycle.
* A stale entry that is resident and unlocked after an edge is freed at that edge.
* An invalidate window marks only the live entry of that tag. A descriptor write or invalidate buffer marks every entry of the buffer that is not free.
* A stale entry that was filling keeps the address captured at allocation, so its holder reads the old window, also after a fabric reset repeats the burst.
* After a fabric reset the core requeues when it acknowledges the flag. It pops no beat from then on. The lost requests go first, in ascending entry order, and their beat counts restart.
* During a core reset handshake the fabric side holds ``axi_rready`` high and drops the beats, and L2 may still accept an AR that is already shown. The fabric side keeps moving old requests from the FIFO to the AR channel until it sees the flag (up to three at the rated clocks). All of them count as outstanding.
* The drain after a core reset ends only when the count is zero and no AR is shown (case 4).
* A window's zero bit comes from the descriptor at allocation, or from any error beat. The entry stays filling until ``rlast`` either way.
* The sequencer keeps a packet that it shows across a core reset. It is taken after the reset.

Two results bear on other documents:

* The table cannot deadlock if LOCK_ENTRIES is at least 2 x (4 - 1) + 1 = 7, because only the two search ports' headers can hold locks while waiting, and each holds at most three entries. Neither engine can hold off the other's miss by locking anew. While that miss finds no victim, the first engine's hits lock nothing, so its locked clauses run and release, and only the entries held at the two search ports stay locked. During one wait the other engine takes at most 4 x 4 + 1 = 17 locks (see Properties). The allowed range of 16 to 64 entries meets the deadlock bound with room, and no reserve of entries for the oldest clause is needed.
* A header that names one window in two slots normally maps both to one entry. If the other engine's descriptor write or invalidation lands between the allocation and the next lookup, the second slot misses and gets its own entry (case 3). The two slots then read different descriptor versions and sit in different rows of a bank. More generally, a header locked across another engine's descriptor write sees each window as its descriptor was when that window locked. A reference model that resolves a header against one descriptor state, or keys bank rows by window, must allow for this.

Counterexamples
---------------

Tags are named as (buffer, window). Cycles count rising edges of ``core_clk``, and "takes" means a header enters a clause slot at that edge. Each case is written for the testbench, which must show the outcome stated last.

Case 1, a hit and an allocation by one header in one cycle (pipeline, ``FORWARDING`` 0). Buffer 0 is one window long, so (0,1) reads as zero.

1. Engine 1 takes header A = {(0,0), (0,0)}.
2. Both windows miss. Entry 0 gets (0,0) and starts filling.
3. The last beat of entry 0 is written. Engine 1's second window hits entry 0. Engine 0 takes B = {(0,1), (1,0)}, followed by a descriptor write for buffer 1.
4. A issues. B's window (0,1) gets entry 1, resident and zero.
5. A's last bundle releases entry 0, which is now the only unlocked entry. B's window (1,0) gets entry 2, filling.
6. The descriptor write marks entry 2 stale. The last beat of entry 2 is written. Engine 1 takes C = {(0,0), (1,0)}.
7. C's (0,0) hits entry 0 and C's (1,0) misses. Entries 1 and 2 are held by B, so the only candidate is entry 0.

Without the forwarding, entry 0 is re-tagged (1,0) in cycle 7 while C locks it for (0,0). With it, C waits in the full-table wait. When B releases, entry 2 is freed and C's (1,0) gets it, while C's (0,0) keeps entry 0 and reads buffer 0's data.

Case 2, a hit by one engine and the other's allocation in one cycle (pipeline with four tags, ``FORWARDING`` 1).

1. Engine 1 takes A = {(0,0), (0,1)}.
2. A's (0,0) gets entry 0, filling.
3. The last beat of entry 0 is written. A's (0,1) gets entry 1, resident and zero.
4. A issues. Engine 0 takes B = {(1,0), (1,1)}.
5. A releases. Entries 0 and 1 become unlocked in one cycle, entry 0 counting as the earlier. B's (1,0) gets entry 2, filling.
6. The last beat of entry 2 is written. Engine 1 takes C = {(0,0), (0,0)}. B's (1,1) misses but cannot ask, because the fill request register is loading entry 2's burst address.
7. B's (1,1) is granted. In the same cycle both of C's windows hit entry 0, the least recently released.

With only the allocating engine's hits forwarded, entry 0 becomes (1,1) under C's new lock. As built, the victim is entry 1, and C reads (0,0).

Case 3, deadlock at two entries and one window in two entries (message model, lock table run with two entries). Both buffers are full size.

1. Engine 1's header {(0,0), (0,0)} reaches the search port. Its first window gets entry 0.
2. Before its second window looks up, engine 0 executes a descriptor write for buffer 0, which marks entry 0 stale.
3. Engine 0's header {(0,1), (0,0)} gets entry 1 for (0,1). Its (0,0) misses.
4. Engine 1's second window misses too, since entry 0 is stale. Both fills complete.

Each search port now holds one entry and needs another, and no entry can be released. At the built sizes this cannot occur (see Decisions). The testbench case is the split itself: with LOCK_ENTRIES entries, send a header that names one window twice on engine 1 and a descriptor write for its buffer on engine 0 in the cycle after the allocation. Engine 1's two slots must then map to two entries, the first reading the old base and the second the new base.

Case 4, a drain that ignores a shown AR (message model, refill run, with the drain ending on a zero count alone).

1. Engine 1's header {(0,0)} gets entry 0, and its request crosses to the fabric side and is shown on AR.
2. A core reset starts before ``axi_arready``. The fabric side stops, both FIFOs clear, and the core leaves reset with entry 0 free.
3. The fabric side resumes with no burst outstanding, so it does not drain.

The old AR is then accepted and its beats would reach entry 0 after its next allocation. The testbench case is a core reset while ``axi_arvalid`` is high and ``axi_arready`` is held low, with an access to another window in the first cycle after reset. The old burst must be drained, and the new request must not appear until its last beat.

Case 5, no drain at all (message model, refill run, with the fabric side never draining). The trace is that of case 4. With a burst accepted before the reset, its beats reach the entry allocated after it. This is review finding R8 (Design review), and the testbench case is a core reset with bursts outstanding at a slow L2.

Case 6, a clause that holds a stale entry never issues (message model, lock table run, with issue requiring the entries not to be stale). Engine 1's header {(0,1), (1,0)} finishes locking, and engine 1's next packet, an invalidate window (0,1), executes before the clause issues. The clause then waits forever, and liveness fails. This is review finding R3. The testbench case is an invalidation and a descriptor write against a filling entry, against an entry of a queued clause and against an entry of the running clause, each time checking that the clause issues and reads the old data and that the next header fetches anew.

Case 7, no requeue after a fabric reset (message model, refill run, with the requeue removed). The fabric reset starts, and before the core side sees the flag it pushes entry 0's request into the request FIFO. The handshake then clears that FIFO, so the request is lost even though it never reached the fabric side. Entry 0 stays filling and the clause holding it never issues, so liveness fails. The requeue must therefore take every filling entry whose request has left the core's queue, not only those shown on AR. The testbench case is a fabric reset in each cycle of a refill, from the push into the crossing to the last beat, checking that the clause issues with the window's data after the repeated burst.

Case 8, a miss held off by the other engine's clauses (pipeline with two slots, ``STARVATION`` false). Buffer 0 is one window long, so (0,1) reads as zero.

1. Engine 0 takes A = {(0,0)}.
2. A's (0,0) gets entry 0, filling. Engine 0 takes B = {(1,0)} and engine 1 takes C = {(0,1)}.
3. The last beat of entry 0 is written. B's (1,0) misses but cannot ask, because the fill request register is loading entry 0's burst address. C's (0,1) gets entry 1, resident and zero. Engine 1 takes D = {(0,1)}.
4. A and C issue. D hits entry 1 and locks it. B finds no victim, since entry 0 is held by A and entry 1 is held by C and hit by D.
5. C releases.
6. D releases, and engine 1 takes E = {(0,1)}.
7. E hits entry 1, which became unlocked at the last edge, so E takes it out of victim choice and locks it. Engine 1 takes F = {(0,1)}.

A's last bundle never comes, and engine 1 goes on in the same way with new clauses. B never finds a victim, and engine 1 takes a sixth lock while B waits, one above the bound of 5. With the rule, B's engine is starved from cycle 5. E's hit then neither locks entry 1 nor keeps it out of victim choice, and B's (1,0) gets entry 1 in cycle 7. The testbench case is one engine sending headers that all hit, at full rate, while every entry is locked and the other engine's header misses. The miss must get an entry once the clauses that the first engine had locked before it release.

Cases 1, 2 and 8 are the faults that the ``model-no-forwarding``, ``model-own-forwarding`` and ``model-no-starvation`` targets find. Their traces can differ from run to run but show the same fault. We found cases 3 to 7 by changing one rule or size in a copy of the message model. Each such copy fails within a few seconds, and is not kept as a target.
