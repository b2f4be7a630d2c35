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
