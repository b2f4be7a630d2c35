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
     - ``rclk`` gated per bank, ``wclk`` by the refill write; no extra macro power in the analysis; two VDD and two VSS M5 straps over each macro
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
