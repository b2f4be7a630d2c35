Lompoc-KC verification
======================

The block is verified at its ports by one self-checking testbench, ``lompoc_kc_tb``, written from the interface specification (Lompoc-KC interface) alone. It drives both sequencer ports, answers the AXI read port with an L2 model on ``fabric_clk``, and compares every output in every cycle against a transaction-level reference model. The same bench runs under ``signoff`` on the RTL and on the netlists.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/kc_reference.sv``
     - package ``kc_reference``: packet and bundle encodings, the L2 image, the lock-table model and the block model used as scoreboard
   * - ``tb/kc_l2_model.sv``
     - L2 subordinate with random AR acceptance, latency, beat gaps and interleave across IDs; error beats; the AXI port checks
   * - ``tb/lompoc_kc_tb.sv``
     - clocks and resets, sequencer drivers, the ALU-side monitor, the request checks, the watchdog and the runs
   * - ``tb/fakeregfile_128x64.sv``
     - behavioural model of the register-file macro (part of the design's sources)

The L2 image is a hash of the byte address, the run's seed and a generation number. Directed cases raise the generation of a window so that data fetched after an invalidation differs from the data held before it. A window can be given an error response on any beat, and random runs draw error windows from the seed.

The core period comes from ``+period_ns`` (1.0 ns by default) and ``fabric_clk`` runs at 1.25 ns with a fixed phase offset, so the two clocks never share an edge. Inputs change only at rising edges, and the data ports carry random values while their valid is low, so that unused bits and idle data are seen to be ignored. Every random choice comes from the bench's own generators (one for the test program, one for the drivers, one for the L2), seeded from ``+seed``. A run therefore depends on its plusargs and the design alone, and each process's choices do not shift when another process draws more or fewer numbers. Sizes follow ``kc_pkg``, so the runs need no change when ``LOCK_ENTRIES`` or the number of clause slots (``CLAUSE_SLOTS``) changes. They have run at 16 and at 32 entries with three clause slots per engine, and at 16 entries with six.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

* Each bundle taken at edge n must give ``aluN_operand_valid`` at exactly edge n + 6 + R + W, with every bit of ``aluN_operand`` as the model predicts. R comes from the bank rule, W from the skid register model. No valid may appear when no bundle is due.
* While ``aluN_operand_valid`` is low, ``aluN_operand`` holds the last bundle's operands (from the first bundle after a core reset on).
* ``seqN_bundle_ready`` is never high while the skid register stays full across the next edge, and inside an issued clause it is high whenever the skid register is empty.
* ``seqN_clause_ready`` is never high while all ``CLAUSE_SLOTS`` clause slots of its engine are taken. A slot is counted free from the cycle after its clause's last pass.
* No bundle is taken before its clause's header, and in directed runs none before every entry of the clause has seen ``axi_rlast``.
* The L2 model checks ``axi_arlen`` = 15 (beats per window minus one), window alignment and the 4 KB boundary of every request, that ``axi_araddr``, ``axi_arid`` and ``axi_arlen`` are held with ``axi_arvalid`` until ``axi_arready`` (a fabric reset aside), and that no ID gets a second burst before ``axi_rlast`` of its first.
* Requests: directed runs (``model.exact``) predict the entry and address of every request from the lock-table model, in order. Random and reset runs check that each request names a window of a header that has not yet issued, and that a window is not fetched again while an entry holds it with no stale mark, eviction or fabric reset in between.
* After a fabric reset, every burst that L2 abandoned is requested again with its own ID and address, and the run may not go idle before it is. Their order, among themselves and against the fills still queued, is not checked. A second request for the same ID before ``axi_rlast`` fails in the L2 model, and a window fetched twice while held fails the request check above.
* L2 resets at the first ``fabric_clk`` edge after the pin falls, or at the second when a run sets ``reset_lag``. A read beat taken at that edge counts as a beat of its burst. If it is the last beat and taken at the first edge, the burst has ended and its window must not be requested again, so a new request for it fails the request check. A last beat taken at the second edge lets its window be requested once more, without requiring it. A burst that ended before the reset is never let off.
* Every ready and valid output of a domain is low as sampled from the third rising edge after its reset pin falls up to the first edge after the pin rises. Other transfers at the first two edges are discarded by the model.
* At power-up both pins are low from time 0 and the flip-flops may start in any state, so no output is judged at the first two edges of its own clock. From the third edge on, every check above applies. The sequencer ports are driven with valid low from time 0.
* After a core reset, every burst that was requested before it must end before a new request is shown.
* A watchdog stops a run that makes no progress for 40,000 core cycles or passes its cycle limit.

A run prints ``BENCH PASS`` as its last line only when no error was counted. The first error prints ``BENCH FAIL`` with its reason and ends the run. With ``+keep_going`` the errors are listed and the run goes on (for triage only), and ``+trace`` prints every transfer.

Reference model
---------------

The block model (``kc_model``) keeps the descriptors, the clause queue of each engine and a front-end timing model. Clause packets take effect in order per engine, and a header's windows are resolved against the descriptors at that point. For a bundle it computes the 16 read channels and the 15 operands with the zero rules of the specification (invalid read, empty slot, relative offset outside 0 to 31, window beyond its buffer, error fill), and the number of passes as the largest number of distinct rows among the reads of one bank. Rows are keyed by window, not by address, because two windows always sit in two entries.

The lock-table model (``kc_table``) is untimed. It holds the state, tag, stale bit, lock count and release order of every entry. A header's hits are locked first and its misses then take entries in slot order, from the lowest free entry or else the least recently released unlocked resident entry. A window beyond its buffer takes an entry with no burst. Each window is resolved against the descriptors when it locks, and a slot that names the window of an earlier slot shares that entry only while it is live, so one window can end in two entries of a clause (protocol case 3). Bank rows are therefore keyed by entry in directed runs and by window elsewhere. The directed runs keep table events apart in time (a release, a stale mark that frees an entry, and the next lookup) so that the order of the model is the order of the block. Where two engines meet within a few cycles on purpose, the bench holds the model back, looks at the requests the block made, and then settles the model in the order they show. The model and the block must then agree on every later request and on every operand.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 50 20 14

   * - run
     - what it checks
     - specification
     - review
   * - ``test=workload``
     - warm-up of one window per entry, then both engines at full rate with conflict-free bundles, first in clauses of 32 to 64 bundles and then in clauses of 1 to 4; prints both figures
     - Acceptance and latency; Clause headers and lookup
     - R4
   * - ``test=conflicts``
     - replay counts up to three, merged reads, one window in two slots, relative reads at and beyond both window edges with indexes up to 127 and -128, back-to-back clauses on both engines whose last bundles replay, conflict-free bundles held in the skid register, random bundles at full rate and with gaps
     - Banks, merging and replay; Acceptance and latency; Clause end
     - R1, S4
   * - ``test=table``
     - hit-then-miss and miss-then-hit on the victim inside one header, across back-to-back headers and across engines at offsets of -2 to 2 cycles; both engines missing on one window; an invalidation or descriptor write against the other engine's lookup; one window named twice, alone and split by the other engine's descriptor write swept across its lookups (must split at least once); every entry locked and the next clause held until a release; a descriptor write from engine 0 while engine 1's lookup is held by a full table, which must size the held header's window slot 3 by the new descriptor (beyond the old size, inside the new one, so it is fetched); least recently released victims seen through which windows are fetched again
     - Clause headers and lookup; Meetings on one resource
     - R2, R5, R6; protocol cases 1 to 3
   * - ``test=stale``
     - a marked unlocked entry is the next one taken; invalidate window, invalidate buffer and descriptor write against a filling entry, a locked entry of a queued clause and a locked entry of the running clause, from either engine; windows at and beyond the size, the size shrunk and grown; error responses on the first, a middle and the last beat
     - Descriptor writes and invalidations; AXI read port
     - R3, S2, S5; protocol case 6
   * - ``test=random +seed=1``
     - random headers, packets and bundles on both engines with random gaps, 4% of windows answered with an error
     - all functional sections
     - S3
   * - ``test=random +seed=2 +l2=slow``
     - the same against a slow L2 (long latency, sparse ``axi_arready``, gaps between beats) and ``axi_arready`` held low for 300 cycles once
     - all functional sections
     - S3
   * - ``test=core_reset``
     - core reset alone in mid-traffic, with a request shown and held by L2, with bursts outstanding on a slow L2, and at exactly 32 cycles; after each, descriptors offered in the first cycle after the pin rises and traffic checked again
     - Resets; Core reset alone
     - R8, R9, S1; protocol cases 4 and 5
   * - ``test=fabric_reset``
     - fabric reset alone in mid-traffic and with bursts outstanding, down to 32 cycles, with L2 resetting one edge late in the last two rounds; a miss offered in the first core cycle after the pin rises; every abandoned burst requested again; then a lone burst whose first, middle or last beat is taken at the first and at the second edge of the reset, each followed by its clause's bundles
     - Resets; Fabric reset alone
     - R7, R9
   * - ``test=fabric_reset +seed=78``
     - the same with other traffic, kept for the window it once showed fetched twice (see Misses)
     - Resets; Fabric reset alone
     - R7
   * - ``test=resets``
     - both resets at their minimum length, alone and together, from random traffic; each reset, and both, asserted in each of 26 fabric cycles of one refill from the request on; a second core reset 1 to 12 cycles after the first ends, with bursts outstanding; both resets, the core reset and the fabric reset with ``test_mode`` high, each followed by traffic
     - Resets; Test mode
     - R7, R9, S6; protocol case 7
   * - ``test=protocol``
     - against an L2 that answers in 0 to 2 cycles: beats whose ID names a resident or free entry are dropped; a base at the top of its range (the address wraps at 40 bits); window index 4095; a header with no valid window; strictly ordered L2 responses
     - AXI read port; Descriptors
     - S3
   * - ``test=fairness``
     - both engines' headers of four misses taken at one edge, in eight rounds after minimum-length resets: the bursts leave one miss of each engine in turn, the leading engine changes from round to round, on entries 0 to 7 in the first round and the least recently released entries from the third; then one miss of engine 0 against engine 1's hitting headers at full rate, which must be requested and give its operands within 1,000 cycles while engine 1 keeps sending, and not before its window's last beat
     - Lock table; Meetings on one resource
     - R5, A1, A2

``test=fairness`` holds two cases, ``alternation`` and ``starvation``, because sign-off allows twelve bench runs. Each can be run alone with ``+test=alternation`` or ``+test=starvation``. The alternation case holds the model back and settles it in the order that the round robin gives, so every entry, victim and operand is checked. The turn passes only in cycles in which both engines ask, and both ask in seven of a round's eight allocation cycles, so the second round starts with engine 1.

The starvation case does not model the table, because the evictions that follow engine 0's allocation depend on the timing of engine 1's stream. Its requests get the consistency check of the random runs, and its operands are checked by window. Engine 1's stream names windows 0 to 15 of one buffer, so at 16 entries every entry stays locked while the stream runs, and at larger sizes the case does not reach the wait. The expected wait is engine 1's clause slots turning over, six cycles each, and one refill from the bench's L2 of about 100 cycles. The bound of 1,000 cycles is ten times that.

Figures
-------

The workload run prints ``FIGURE reads_per_clock`` (valid reads delivered by both engines together per core cycle, over the steady windows of the long-clause and the short-clause phases, which have no misses) and ``FIGURE latency_cycles`` (the longest latency from acceptance to operands of a conflict-free bundle in that run). It also prints the reads and cycles of each phase.

Four-state simulation
---------------------

``scripts/four_state.sh`` runs Icarus (``iverilog -g2012``) on the sources that ``design.json`` lists, with the macro model and ``tests/cells/icg_model.v`` for the clock-gate cell. The small bench ``tests/four_state_tb.sv`` resets both domains with every input at 0, then samples every ready and valid output and ``scan_out`` for 40 core cycles, and fails if any bit is X or Z. ``+bad_reset`` leaves ``core_rst_n`` unknown, which must make the check fail.

Gate-level simulation
---------------------

Sign-off's ``gatesim`` group runs the bench on a netlist four times per run: from three random starts and from all ones. Each start fills the flip-flops, the macro contents and the bench's variables that have no initial value, so every bench variable that is read before it is first written has a start value. Cells are simulated from their Liberty functions with no delay.

Results
-------

Bench
~~~~~

Sign-off (``signoff run signoff/lompoc_kc.toml --only lock,design,bench -j 6``) was run on the bench of commit 534072f with the lock table of commit 700d7dc, ``LOCK_ENTRIES`` = 16. Every run passes, with 8 reads per clock at a latency of 6 cycles, and the bench group took 128 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - core cycles
   * - ``test=workload``
     - pass
     - 5,293
   * - ``test=conflicts``
     - pass
     - 2,353
   * - ``test=table``
     - pass
     - 8,027
   * - ``test=stale``
     - pass
     - 5,161
   * - ``test=random +seed=1``
     - pass
     - 41,068
   * - ``test=random +seed=2 +l2=slow``
     - pass
     - 37,890
   * - ``test=core_reset``
     - pass
     - 23,375
   * - ``test=fabric_reset``
     - pass (9 beats taken as L2 reset, 3 of them last beats)
     - 29,557
   * - ``test=fabric_reset +seed=78``
     - pass (9 beats taken as L2 reset, 2 of them last beats)
     - 29,316
   * - ``test=resets``
     - pass
     - 44,515
   * - ``test=protocol``
     - pass
     - 1,195
   * - ``test=fairness``
     - pass (window 40 requested 13 cycles and its operands delivered 67 cycles after engine 0's header)
     - 5,507

On the lock table before commit 700d7dc, ``test=fairness`` fails in the first round of the alternation case (``round 0 burst 1 was window 101 (araddr 000c80ca00, arid 1), expected window 104``), and the starvation case run alone fails with window 40 not requested within 1,000 cycles. With the bench of commit f12b2a7, which lets a window be requested again after its last beat was taken at the second edge of a fabric reset, ``test=fabric_reset`` passes for seeds 1 to 60 (Verilator build of the bench, run one by one). The bench before that change failed for 40 of those seeds on the earlier lock table as well, with a window requested again that the bench took as held.

The bench of commit 741af5c gave the same results with the RTL of 235e760. On the bench of commit 0cbe4d6, ``test=fabric_reset`` failed because that bench took a beat at the first edge of a fabric reset as discarded. With the three-slot RTL (bench of commit 9ab7957) all eleven runs passed.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``bench_reads_per_clock``
     - at least 8.0
     - 8.000 (17,496 reads in 2,187 cycles on clauses of 32 to 64 bundles, 17,512 in 2,189 on clauses of 1 to 4), the same at 741af5c and ee47b68
   * - ``bench_max_latency_cycles``
     - at most 6
     - 6

With three clause slots (commit 9ab7957) the same run gave 7.462 reads per clock and a latency of 6.

The four-state run was not repeated on this revision.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lompoc_kc.toml --only gatesim -j 4`` was run with the bench of commit ee47b68 on the synthesized netlist of the base flow, made from the RTL of commit 9ac6792. Every run passes from all four starts on that netlist. The final netlist does not exist yet, so that half of the group fails as missing and was not simulated.

.. list-table::
   :header-rows: 1

   * - bench
     - runs passing on the synthesized netlist
     - first failure
   * - commit 043b6fd
     - 11 of 44 (the third random start only)
     - ``engine 1 operand_valid at edge 1 with no bundle due`` in ``test=table`` from the first random start
   * - commit ee47b68
     - 44 of 44
     - none

The earlier bench judged ``aluN_operand_valid`` from the first core edge at power-up. The flip-flops behind it start at random and the reset pin reaches the logic through its two-flop synchronizer, so the output may be high as sampled at the first two edges, which the interface allows (interface, Resets). The bench now starts the operand checks at the third edge with the pin low. The group took 330 s wall, and single runs took 0.1 to 5.9 s.

Mutants
~~~~~~~

``make function`` on commit 741af5c judged the draw on the whole run list. On commit ee47b68 (RTL of 9ac6792) the draw was judged again with ``signoff run signoff/lompoc_kc.toml --only mutants,coverage -j 4``.

After the RTL change at ce04f69 (window sizes no longer loaded on a header's arrival), ``make function`` was run on that commit: bench 15 of 15 items with 8 reads per clock and 6 cycles of latency, coverage 3 of 3 items, mutants 2 of 2 items with the same three survivors (11, 90 and 96).

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - commit 9ab7957, three slots
     - commit 0cbe4d6, without ``test=fabric_reset``
     - commit 741af5c, all runs
     - commit ee47b68, all runs
   * - over all modules
     - 26 of 30
     - 27 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - control logic
     - 14 of 20
     - 18 of 20
     - 17 of 20
     - 18 of 20
     - 18 of 20

Mutants 2 and 16 were caught by cases added for them (``test=table`` and the test-mode traffic of ``test=resets``). The RTL changes since 741af5c moved the numbers of the draw by one in places.

On commit 501efee (bench of that commit, lock table of 700d7dc) the mutants group catches 29 of 30 mutants over all modules and 18 of 21 in control logic, with mutant 109 proven equivalent. Mutant 110, which turns the round-robin pointer in cycles in which not both engines ask, is caught by ``test=fairness``.

Mutant 90 is caught by ``test=core_reset``. The bench counts the requests that the block treats as old and that are on the AXI port at or after the fall of ``core_rst_n``. It fails when there are more than three, or when one of them is first sampled after the sixth fabric edge from the fall. The sixth edge follows from the interface specification (Core reset alone). With ``axi_arready`` high at every edge, a request shown at the fall and two moves two fabric cycles apart make the three allowed, and the edge at which the fabric side sees the reset does not depend on L2. A sweep at the end of that run steps the fall by 0.1 ns over the 5 ns in which both clocks return to one phase, over a steady stream of requests. On the RTL the sweep shows at most three old requests, the latest first sampled 6.675 ns after the fall. With the mutant, about one step in ten shows a fourth request, 7.5 to 7.9 ns after the fall.

The survivors are mutants 11, 92 and 96:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - answer
   * - 11
     - ``kc_clock_gate``: test enable inverted at the read clock gate of copy 0, bank 3
     - survives; the macro's own read enable holds its data whenever the gate is open without cause, so no input can tell
   * - 92
     - ``kc_reset_handshake``, fabric side: the clear state left for release while ``fabric_rst_n`` is still low
     - survives; see Misses
   * - 96
     - ``kc_reset_handshake``, core side: a new request entered while the fabric still acknowledges
     - survives; see Misses

Coverage
~~~~~~~~

Coverage in the same ``make function`` run (commit 741af5c, all runs) gives 417 of 417 lines (100%) and 168 of 168 branches (100%) against a bar of 90%. On commit ee47b68, with the RTL of 9ac6792, it gives 430 of 430 lines and 183 of 183 branches (100% of both). No exclusion is needed.

Run time
~~~~~~~~

``make function`` runs lock, design, bench, mutants and coverage in one sign-off run with ``-j 4``. On commit 741af5c it took 10 min 26 s wall on a shared machine (bench 284 s, coverage 285 s and mutants 622 s, partly in parallel). With the flow part of CI at about 11 minutes, this leaves CI a little over its aim of 20 minutes. On commit ee47b68 the mutants and coverage groups alone took 534 s and 316 s, run side by side with ``-j 4``.

Misses
~~~~~~

* Mutant 92 makes the fabric side of the reset handshake leave its clear state while ``fabric_rst_n`` is still low. During a long fabric reset the handshake then goes round clear, release and request about every twelve fabric cycles, and the core side runs between rounds. Its requests in those gaps are dropped and queued again at the next round, and no beat can cross because both pointers of the response FIFO were cleared. ``axi_arvalid`` and ``axi_rready`` are held low by the fabric reset throughout, and everything up to the first clear is as in the RTL, so a beat taken at the first or second edge is handled the same. The one change at the ports is the time the fabric side starts again after the pin rises. Over 75 fabric resets, ``axi_rready`` first rose 8 to 10 fabric edges after the pin rose on the RTL and 6 to 14 edges with the mutant. The interface bounds neither that time nor the time of the repeated requests, so the mutant survives. ``test=fabric_reset +seed=78`` caught it while the bench held that a window whose last beat was taken at the second edge is never requested again, which the interface now allows.
* Mutant 96 lets the core side of the reset handshake start a new request while the fabric side still acknowledges the last one. Back-to-back core resets with gaps of 1 to 12 cycles reach that state, but the difference stays inside the crossing and only moves the end of the handshake by a cycle, which the interface does not bound either.
* Mutant 11 is equivalent at the ports (see above).
* The bench still takes a request shown up to 12 ns after the fall of ``core_rst_n`` as old. The count of three and the sixth-edge bound narrow what it accepts inside that window but do not replace it, and the sweep that shows mutant 90 needs a steady request stream with ``axi_arready`` always high.

No run fails on commit 741af5c. On ee47b68 none fails on the RTL or on the synthesized netlist.

Failures that were the bench's own are not misses. Until the L2 model's list of ready bursts was cleared on every beat, the list was a static block variable that only grew. The model could then pick an index past the end and show a beat for ID 0 with an error response, which took one beat from entry 0's real burst. Runs of that bench showed a refill of entry 0 shifted by one beat, a zero read from entry 0, and clauses that never issued. None of these is seen with the corrected model. The first version of the held-lookup case in ``test=table`` also failed on its own: the lock-table model orders releases close in time by engine, not by entry, so the two engines now release apart in that case and in the full-table case before it.

``test=fabric_reset +seed=78`` is kept because, with the corrected model and an earlier revision of the lock table, it showed a window that an entry held resident (no stale mark, no eviction, its burst ended 150 ns before the reset) requested again into another entry after a fabric reset.

Specification points
~~~~~~~~~~~~~~~~~~~~

The bench had to take a reading where the interface specification is open. Each reading is the one the block follows.

* A window at or beyond its buffer's size takes an entry, with no burst ("is locked without a fetch"). It can therefore evict a resident window without any request on the port.
* ``scan_out`` has no meaning in functional mode and is not checked.

Weaknesses
~~~~~~~~~~

* Random and reset runs do not model the table. Their request check is a consistency check, and it is off while any clause with a window beyond its buffer has not issued, which in the random runs is much of the time.
* The lock-table model stamps a release when the clause's last bundle is taken, engine 0 before engine 1, rather than at the last pass in entry order. Directed cases therefore keep the two engines' releases apart whenever the next allocation depends on them.
* ``seqN_clause_ready`` is checked only against the number of slots taken, never for being low without cause.
* Nothing checks that a ready or valid output does not depend on an input in the same cycle, because inputs change only at the clock edge.
* The round-robin order between the engines is not seen at the ports, except through the outcomes of the table run.
* Test mode is run only with ``scan_en`` low, and only for reset from the pins. Scan shift is left to the scan simulation.
