Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. Each finding below came with a failing case. A second set of cases (S1 to S6) was found later by reading the plan and the requirements; each of them held for the plan as written. The "covered by" column names the testbench run (``+test=NAME``), the protocol model or the flow run that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Clause A's last bundle reads c0 and c4 of one window, so it replays. Clause B's first bundle is already in the skid register and B's map has replaced A's single map, so A's replay reads B's window.
     - high
     - one slot map per clause slot; each bundle carries its clause slot; a map is retired on its last bundle's final pass
     - ``conflicts`` (back-to-back clauses whose last bundles conflict)
   * - R2
     - A header hits entry 7 and misses on another window one cycle later. Victim choice still sees entry 7 unlocked, re-tags it, and both window slots map to entry 7.
     - high
     - the table is read and written in the same cycle, so only same-cycle writes can be unseen; a lock set by either search port in the cycle of an allocation takes its entry out of victim choice
     - lookup pipeline model; ``table`` (hit-then-miss, miss-then-hit, one and two engines)
   * - R3
     - One state field for fill and stale: an invalidated filling entry either becomes resident with old data or leaves its clause waiting forever.
     - high
     - stale is a separate bit; a clause issues on resident entries, stale or not; a stale entry finishes its burst and is freed with no lock and no burst outstanding
     - message model; ``stale``
   * - R4
     - One shared lookup per cycle gives each engine a short clause every 8 cycles, so 4 reads per clock.
     - high
     - a search port per engine comparing all four windows in one cycle; one shared allocator for misses
     - ``workload`` (``reads_per_clock`` on short and long clauses)
   * - R5
     - The plan gave two rules (round robin, engine 0 first) for two misses on one tag in one cycle.
     - medium
     - one round-robin arbiter, engine 0 first after reset, for allocations and packets; outcomes in the interface specification
     - ``table`` (same-tag misses, packet against lookup)
   * - R6
     - With four clause slots per engine, seven other clauses hold at most 28 of 32 entries, so the full-table wait is unreachable.
     - medium
     - ``LOCK_ENTRIES`` / 8 + 1 clause slots per engine (5 at 32 entries)
     - ``table`` (full table and its wait)
   * - R7
     - A fabric reset moves the response FIFO's write pointer from 5 to 0, not a Gray step, and the core side pops stale beats.
     - high
     - the domain entering reset freezes and raises a flag, the other side stops and acknowledges, then both halves clear; the round trip is in the minimum reset length
     - ``resets``; message model; the ``crossings`` check
   * - R8
     - A core reset with bursts 0 to 3 outstanding: entry 0 is allocated again and the old burst 0 fills it.
     - medium
     - the fabric side counts unfinished bursts, drops their beats and shows no request until the count is zero
     - ``core_reset`` (slow L2, bursts outstanding)
   * - R9
     - Valid and ready outputs stay high for two to three cycles after the reset pin falls and take transfers that the reset then erases.
     - medium
     - each valid and ready output is cleared and gated by its domain's synchronized reset, so no transfer is taken while the logic behind the port is in reset; the raw-pin gate of the plan was dropped (see S6)
     - ``resets`` (assertion on every valid and ready)
   * - R10
     - The IR plan used a quarter of the macro current and would have counted 2 mW per macro on top of the Liberty figure.
     - medium
     - ``rclk`` gated per bank, ``wclk`` by the refill write; no extra macro power in the analysis; four VDD and four VSS M5 straps over each macro
     - sign-off ``power`` and ``ir`` on the workload
   * - R11
     - A strip of 11.77 um is 43.6 rows and 245.2 M4 pitches, so pins and flipped macros held from the north-west corner fall off grid in one revision.
     - medium
     - heights in steps of 2.16 um; the strip is the smallest number of steps giving at least 48%
     - the floorplan and pin check on both revisions
   * - R12
     - A flow SDC with ``scan_en`` at 0 hides every shift path from hold repair; the platform bars SDF* and ICG* and maps flops to DFFHQx4, which has no scan twin.
     - medium
     - one flow SDC with ``scan_en`` and ``test_mode`` free; case analysis only in sign-off's modes; DONT_USE_CELLS overridden; flops mapped to DFFHQN and swapped to SDFH
     - placed and routed timing in both modes; the scan shift simulation
   * - S1
     - A core reset alone drops ``axi_arvalid`` for arid 5 before ``axi_arready``. The request was never counted, so L2 may return eight beats that a new fill of entry 5 then takes.
     - high
     - a request already shown stays stable until accepted, is counted, and its beats are drained
     - ``core_reset`` (arready held low across the reset)
   * - S2
     - An error on beat 2 of 8 ends the fill early; entry 5 is reused, and beats 3 to 7 fill the new window.
     - high
     - the entry stays filling until ``axi_rlast`` whatever the response; an error anywhere makes the whole window read zero
     - ``stale`` (error mid-burst and on the last beat)
   * - S3
     - A base of 0x0F80 makes a 256-byte burst cross 4 KB; a base of 0x1010 shifts every constant by one.
     - medium
     - the descriptor base counts whole windows, so an unaligned base cannot be encoded
     - L2 model check on every burst
   * - S4
     - A conflict-free bundle that waited in the skid register behind a four-pass bundle arrives after 9 cycles, not the 6 the plan's rule gives.
     - medium
     - latency is 6 cycles plus the bundle's own replays plus its cycles in the skid register; the ALU takes operands by ``aluN_operand_valid``, in order
     - ``conflicts`` (exact latency of every bundle)
   * - S5
     - A window partly inside its buffer (size 20 constants, window 16 to 31) has three possible readings.
     - medium
     - the descriptor size counts whole windows; software pads the last one
     - ``stale`` (windows at and beyond the size)
   * - S6
     - A raw reset pin gating ``seqN_bundle_ready`` combinationally needs 1,080 ps in a 1,000 ps cycle under the port budgets, and can make the sequencer's flops disagree.
     - medium
     - the ready and valid registers are cleared by the synchronized reset and gated by it; transfers taken before that are discarded (interface specification, Resets)
     - ``resets``; sign-off timing of the ready outputs
   * - M1
     - Found by the workload measurement, not in review. A clause slot is busy for five cycles plus one per bundle, so the three slots of ``LOCK_ENTRIES`` / 8 + 1 at 16 entries carry one-bundle clauses at one bundle every two cycles per engine. The workload run gave 7.462 reads per clock against 8.0: 8.000 on long clauses, 6.992 on clauses of one to four bundles.
     - high
     - six clause slots per engine, or ``LOCK_ENTRIES`` / 8 + 1 where that is larger; clause and bundle ready are computed for the current and the following slot, so the late handshake only picks between them and the wider slot select stays off the input paths
     - ``workload`` (``reads_per_clock`` on clauses of one to four bundles)

Review of the band above the macros
-----------------------------------

The floorplan change that moved the macro rows from 10 to 13 steps below the north edge, and cut the global router's capacity on M2 to M4, was reviewed by one reviewer who had no part in it and saw only the requirements and the plan. Its findings are P1 to P9.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The reduced revision keeps the row 13 steps below the north edge, so its south part shrinks from 64.7 um to 45.2 um for the same 5,700 um2 of logic. Signal pins rise to about 13 per um2 and the south's east-west wiring (refill write data to all 16 macros) to 26 to 44% of the M4 tracks, near the level at which base-07's band piled up markers.
     - high
     - the reduced revision is placed and globally routed with the band at 13 steps, and its south part is judged by the same wiring figures per region as the base's band before the band is kept
     - run reduced-03: no overflow; south M2 51%, M3 40%, M4 35%, below the band's share in both revisions
   * - P2
     - The band was sized on the average M4 share (10 x 50.7 / 40 = 12.7 steps). Its busiest rows carried 57%, which at 13 steps is still 43.8%, above the 40% at which markers climbed.
     - medium
     - 13 steps are kept because every further step comes out of the reduced revision's south part (P1); the busiest rows are judged at global route in the place report
     - base placement runs of the band study (place report, wiring per region)
   * - P3
     - The plan gave M4 45% of its tracks at global route while stating that markers climbed above 40%, and M2 and M3 at 35% and 50% although base-07's band piled up markers at 33% and 47%.
     - medium
     - the global route capacities were restated from the same measurement for all three layers
     - placement runs of the band study (global route probe)
   * - P4
     - The plan said long wires move to M5 to M7, but M5 and M7 are vertical, so the crossbar's east-west wires can only move to M6, which also carries straps.
     - low
     - the plan names M6 for east-west wires and M5 and M7 for north-south ones, and gives base-07's M6 share in the band
     - specification, band above the macros
   * - P5
     - The strip was given as 14.0 um in one place and 12.96 um in another.
     - low
     - 14.0 um is the strip's top above the die edge (1.08 um core margin and 12.96 um); the plan says so
     - specification, floorplan
   * - P6
     - The 2.16 um step is not a multiple of the M6 pitch, so a pin on M6 kept from the north-west corner would fall half a pitch off its track in one revision.
     - low
     - every pin lies on M4 (west) or M5 (north and south), whose pitches divide the step; the floorplan check fails on a pin on any other layer
     - floorplan check on both revisions
   * - P7
     - The core's 39% cell density could not be reproduced from the plan's figures (8,089 um2 over the 24,821 um2 that the macros leave is 32.6%).
     - low
     - the plan gives the placed cell area (9,653 um2 in base-07) that the 39% is taken from
     - specification, band above the macros
   * - P8
     - Hold at the macro write-data inputs was 20 ps short at FF in base-05, and the 60 ps early macro clock named no corner, although the tree and the advance are faster at FF.
     - low
     - the advance is read at the slow corner; at the fast corner hold repair buffers what is left, in the pair channels
     - sign-off hold at FF in both modes
   * - P9
     - The requirements allow signal routing on M1 to M7 while the plan routes on M2 to M7.
     - low
     - M1 carries only the cells' own pins, so the router starts on M2 and stays within the required layers
     - floorplan check (routing layers)

Findings from the first routed layout
-------------------------------------

Reading run base-07 (its records, pictures, flow settings and SDC) gave the findings L1 to L9. They are layout and constraint faults rather than faults of the plan, and each is fixed at its cause or stays open with its figure in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The band above the macros was 10 steps (21.6 um) high and held the read-port registers, both crossbars and the operand registers. The router left 50 to 177 markers per 10 um square there, against under 30 in the south, while the south-east quarter stayed empty.
     - high
     - the band height was derived from its wiring (13 steps) and reviewed (P1 to P9); the multiplexers stay above the row
     - run base-10: no router marker after seven passes
   * - L2
     - Global routing read no overflow while the router's first pass left 32,833 markers, so overflow alone did not predict the router.
     - high
     - global-route capacities of M2 to M4 set from the router's measured limit, so that the congestion map shows the band; placement padding; the reduced revision keeps back less of M5 to M7
     - runs base-09 (first pass 26% fewer markers), base-10, reduced-06 (no overflow at 0.15)
   * - L3
     - The router was stopped after one pass (``DETAILED_ROUTE_END_ITERATION`` = 1).
     - high
     - the router runs to its own end
     - run base-10: 25,023, 3,352, 2,228, 45, 4, 4, 0 markers in 2 h 12 min
   * - L4
     - The tree builder balanced the 162 register clock gates at their own pins, so gated groups landed from -28 to +45 ps around the ungated mean, port registers up to 73.1 ps from the mean, and clock slew reached 110 ps against sign-off's 60 ps.
     - high
     - macro clock taps behind buffers, leaf split at 40 ps, the balance step with its round check, registers hung above the leaves moved down; leaves split again at 55 ps on the extracted parasitics in the ECO stage
     - base-10 sign-off: port skew within 38.8 ps; clock-pin slew 66.6 ps at TT and the 40 ps window still open (base-10e splits the six slow leaves, not yet routed)
   * - L5
     - Hold at FF was exactly -50.0 ps, the macro's hold time, in both modes.
     - high
     - macro clock pins taken early from the register tree; hold repaired after the tree and at global route until it stops gaining
     - base-10 sign-off: hold -7.0 ps at FF on 347 endpoints, none of them -50 ps; open
   * - L6
     - Setup -20.6 ps at SS from ``seq1_clause_data`` to the queue's window sizes, 74 endpoints; global route read -7.1 ps on the same path.
     - high
     - RTL change at ce04f69 (a header no longer loads the window sizes); a 15 ps setup margin at global route from the measured gap; the ECO stage on the extracted parasitics
     - base-10 sign-off: -10.2 ps on 2 clock-gate enables; base-10e reached +9.2 ps on its own parasitics, not yet routed; open
   * - L7
     - Data slew reached 511 ps on 389 pins at SS (limit 320) on two placement buffers of the scan ports, and 15 scan ports met logic with no buffer.
     - medium
     - every port behind its own buffer; each chain starts and ends at its domain's flops nearest its pins; slew repaired again after hold repair in the ECO stage
     - base-10 sign-off: port buffers pass, data slew 388 ps on 113 pins; base-10e left 8 pins; open
   * - L8
     - Gray pointers and flags from core_clk into fabric_clk were bounded by a fabric period (1.25 ns) while a core-side pointer can change every 1.0 ns.
     - medium
     - every pointer and flag crossing bounded by the shorter period in both directions
     - base-10 sign-off: crossings, exceptions and sdc pass
   * - L9
     - No run had been recorded by sign-off.
     - low
     - ``signoff run --record`` once the layout items pass
     - open

Allocator between the engines
-----------------------------

Two faults of the lock table's allocator were found after layout by cases worked cycle by cycle against the specification, and each became a testbench case that failed before the change (commit 700d7dc). The changed rules were then reviewed by one reviewer who had no part in them and saw only the requirements, the plan and the interface specification. Its findings are A3 to A7. None of them is a deadlock, a lost or doubled allocation or a lock on a re-tagged entry.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Both engines take headers of four misses at one edge. After each fetch the fill request register loads the burst address for a cycle, and a miss granted in that cycle could not allocate but still turned the round robin. Engine 1's turn always fell in the blocked cycle, so engine 0 took every allocation while it still asked (bursts 100 to 103, then 104 to 107).
     - medium
     - a miss asks only in a cycle in which it can allocate, so every grant allocates and the turns alternate; a fetching miss still allocates at most every second cycle, which the specification states
     - ``fairness`` (alternation case), which also catches the mutant that turns the pointer in cycles in which not both engines ask
   * - A2
     - Engine 1 sends hitting headers of four windows at full rate over 16 windows. Its six slots hold up to 24 locks against 16 entries, and every entry that one of its clauses releases is locked again by a later one, so engine 0's miss on window 40 never finds a victim while engine 1 keeps sending.
     - high
     - an engine whose miss found no allocatable entry in the last cycle keeps the other engine's hits from locking until it finds one; the clauses already locked then run and release, and the two search ports hold at most six locks
     - ``fairness`` (starvation case); lookup pipeline model
   * - A3
     - Engine 0's four issued clauses hold all 16 entries and both engines wait on misses, with the turn at engine 1. When engine 0's first clause releases four entries, engine 1 wins one, and since the hold-off ends once an entry was allocatable, engine 1's header locks the other three by hits in the next cycle. Engine 0 can get as few as 2 of the 16 entries in that round, so the plan's bound of one round of releases was false.
     - medium
     - none in the RTL: the turn then rests with the waiting engine, which wins the next entry both ask for, so the wait stays bounded; the plan states the bound as a few rounds of releases
     - ``fairness`` (starvation case, 1,000-cycle bound)
   * - A4
     - Engine 0's header holds A, B and C and misses D while the other 13 entries are filling. Engine 1's one-bundle clauses name only A, and the hold-off stops them although locking A cannot delay D.
     - medium
     - none: the hold-off needs every entry locked, filling or stale, and lasts until an entry is allocatable; the plan no longer claims the full bundle rate during such a wait
     - not covered
   * - A5
     - While engine 0 waits, entries 3 (window X, hit by engine 1's waiting header) and 9 are released in one cycle. Victim choice takes entry 3, the lower one, and engine 1 must fetch X again.
     - medium
     - none: the cost is one burst, and data stay correct; the plan states it
     - ``fairness`` (operands checked by window)
   * - A6
     - A granted packet cancels the other engine's lookup in its cycle, so a hitting engine with one-bundle clauses loses a bundle for each packet of the other engine.
     - low
     - none: the workload's 8.0 reads per clock are measured without packets, and the plan says that no lookup takes effect in a packet's cycle
     - ``workload`` (no packets in its steady windows)
   * - A7
     - The interface said every hit is locked in its cycle, left out the cycle in which a header taken straight into the search register first asks, and the plan's "lowest window still missing" could be read to include a hit that is held off.
     - low
     - the interface gives the lookup cycles and the two cases in which a hit does not lock; the plan says the lowest window that misses in that cycle asks
     - ``fairness`` (alternation case)
