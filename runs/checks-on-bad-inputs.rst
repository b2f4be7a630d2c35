The project's layout checks on bad inputs
=========================================

Each of the project's own layout checks was run once on an input made to break it, and once on the placed database of ``base-02``, where all four pass. The bad inputs lived in the build folder only.

Start utilization and SLVT share
--------------------------------

With the base target replaced by the reduced one, and with the SLVT limit lowered to 5%::

   FAIL start_utilization: 42.97% (11974.4 um2 of cells and macros in 27867.6 um2 of core), target 48%
   FAIL slvt_share: 10.11% (5346 of 52863 cells), limit 5.0%

A missing database also fails (``FAIL start_utilization: no readable NETLIST_ODB``).

Floorplan and scan check
------------------------

A copy of the placed database was edited: ``u_copy0.g_bank[1].u_hi`` turned to R0 and unfixed, ``u_copy1.g_bank[2].u_lo`` moved up one row, ``seq0_bundle_valid`` moved to the east edge, and the SI pin of the eleventh flop of chain 3 disconnected. The check found every edit, 91 problems in all::

   FAIL floorplan_check: u_copy0.g_bank\[1\].u_hi.u_macro is R0, not MX
   FAIL floorplan_check: u_copy0.g_bank\[1\].u_hi.u_macro is PLACED, not fixed
   FAIL floorplan_check: u_copy1.g_bank\[2\].u_lo.u_macro top at 98.550 um, not 98.280 um
   FAIL floorplan_check: u_copy1.g_bank\[2\].u_lo.u_macro pins at x 186.012, y 98.490 um are off the M5 and M4 tracks
   FAIL floorplan_check: row ROW_364 lies within the halo of u_copy0.g_bank\[1\].u_hi.u_macro
   FAIL floorplan_check: 892 more cells lie within macro halos
   FAIL floorplan_check: pin seq0_bundle_valid at 236.616, 60.000 um is off its west place
   FAIL floorplan_check: chain 3 is broken at u_swizzle0.g_slot\[3\].slot_q\[0\]$_DFF_P_
   FAIL floorplan_check: 91 problems in .../bad.odb

On the database after global placement the check first failed on 1,262 cells inside macro halos. Those cells are not yet legalized, and the rows, which decide where legalization puts them, were clear of every halo. The check now holds halos by the rows until the cells sit on rows, and by the cells after that.

Flow gate
---------

The first run of the gate, on an earlier placed database, found two faults of the flow itself::

   FAIL flow_gate: set_false_path matches no path: -from ... -through {scan_en test_mode} -to ...
   FAIL flow_gate: place9798/VDD is not on a POWER net
   FAIL flow_gate: 9135 more supply pins are not connected

OpenSTA does not count a port that starts a path as a ``-through`` point, so the false paths that split the scan enable between the two clocks matched nothing; the flow SDC now launches ``scan_en`` and ``test_mode`` against ``core_clk`` only and gives their paths into the fabric domain a ``set_max_delay`` of one fabric cycle. The buffers that placement adds were on no supply net until the final report; ``global_connect`` now runs after global and detailed placement.

With the FIFO storage pattern in a copy of the SDC misspelt, the gate stops on the empty lists::

   FAIL flow_gate: set_max_delay has an empty -from list
   FAIL flow_gate: set_false_path has an empty -from list
   FAIL flow_gate: 4 problems in .../3_3_place_gp.odb

On ``base-02`` after global placement::

   PASS flow_gate: .../3_3_place_gp.odb, 14 exceptions each match a path

Sign-off's early run on that database passed every check it makes (lock, placement taps, sdc, constrained, exceptions in both modes)::

   SIGNOFF PARTIAL lompoc_kc (not signed off): 5 passed

Its first run had failed ``sdc`` on the macro's early check derate (``-early -cell_check: the derate helps, by 10%``): a hold time scaled by 0.9 is optimistic, so the macro's setup and hold times now both grow by 10%.

Scan shift simulation
---------------------

The simulation (``make scan-shift``, commit e6b84a8) was run on the stitched netlist of ``base-04`` and on two copies of it edited in the build folder:

- the SI nets of stages 100 and 300 of chain 3 exchanged, which leaves a chain of 415 stages and a loop of 200,
- the SE pin of stage 200 of chain 13, a ``fabric_clk`` chain, tied to 0.

Both runs failed. The exchange is found twice, once by the walk over the netlist and once by the shift::

   FAIL scan_shift: chain 3: stage 100 is u_port1.g_port[0].port_q[75]$_DFF_P_ in the netlist, u_port0.g_port[1].port_q[100]$_DFF_P_ in the list (415 stages found)
   FAIL chain 3 (core_clk, length 615): bit 1, sampled before edge 616, is 0, expected 1
   FAIL scan_shift_tb: 37 wrong or unknown bits in 1 chains, 1891 bits compared

With SE at 0 the chain is still whole as a netlist, so only the shift sees the fault::

   FAIL chain 13 (fabric_clk, length 544): bit 5, sampled before edge 549, is 0, expected 1
   FAIL scan_shift_tb: 71 wrong or unknown bits in 1 chains, 1891 bits compared

By default the target reads the routed netlist, which does not exist yet, and fails (``FAIL scan_shift: build/base/out/lompoc_kc.v is missing``). On the unedited stitched netlist every chain passes, with 1,891 bits compared. The run took 234 s beside the two bad runs, and 206 s alone on an earlier version of the script::

   PASS scan_shift: 16 chains, core_clk 12 (lengths 614 x6, 615 x6), fabric_clk 4 (lengths 543, 544 x3), 715 shift cycles, build/base/out/lompoc_kc.scan.v, 234 s

No bad input has been made that leaves a bit unknown at ``scan_out``. The bench compares with ``!==``, so such a bit counts as wrong.

Testbench checks
----------------

Three checks added to the bench were seen to fail before they were trusted. The first two failed on mutants of the draw on commit 0cbe4d6, and the third on the unchanged design.

The held-lookup case of ``test=table`` (engine 0 writes a descriptor while engine 1's header waits for an entry, and the window in slot 3 moves from beyond its buffer to inside it) caught mutant 2, where the forwarded descriptor write is stuck at 0 in ``kc_clause_queue``::

   BENCH FAIL expected request id 8 address 01a0758a00 never shown

Traffic after resets with ``test_mode`` high in ``test=resets`` caught mutant 16, whose test-mode pin path in ``kc_reset_sync`` holds the core in reset::

   BENCH FAIL not idle after 30000 cycles (packets 21 0, bundles 1 0, clauses 0 0, due 0 0, bursts 0, clause_ready 00, bundle_ready 00)

The check that every window lost in a fabric reset is requested again with its own ID and address failed on the design while the bench still took a beat at the first edge of the reset as discarded. L2 showed the last beat of ID 7 at that edge, the block completed entry 7 from it and later used the entry for another window::

   10303435: L2 beat of id 7, rlast 1, taken at the first edge of a fabric reset, left to the reset
   BENCH FAIL request id 7 address 0040338800 after a fabric reset, the lost burst of that entry was for 0020288400

The interface now says that such a window is complete. With the beat counted by the L2 model, the same run passes (commit 741af5c).

The counted beat was then seen to fail on a bad design. Mutant 92 of the draw on commit 741af5c moves the fabric side of the reset handshake from clear to release one state early. In the sweep at the end of ``test=fabric_reset +seed=78`` the last beat of ID 2 is taken at the second edge of the reset, and the mutant asks for that complete window again::

   29384685: L2 beat of id 2, rlast 1, taken at edge 2 of a fabric reset
   BENCH FAIL request id 2 address 00c03a8c00 at 29439000 for a window already held

Gate enable proof
-----------------

``scripts/gate_enable_equiv.sh`` was run on a copy of the RTL in the build folder in which bit 0 of every entry tag loads when the entry is not written and holds when it is (the hold select of that bit inverted in ``kc_lock_table``). The reference was the default, the merge base with main (c6bc1d7).

The full proof is too slow to fail. The induction step failed at depths 1 to 4, after which yosys tries the 2,358 points one at a time. It had tried 1,293 of them, seven tag bits among them, when the 1,500 s limit stopped it, and the script failed on the time-out::

   Trying to prove $equiv for \g_entry[7].tag_q [0]: failed.
   FAIL: no result within 1500 s

The bounded form of the same script (``EQUIV_DEPTH=8``) compares the outputs for eight cycles from a common all-zero state, and it found the mutant in 25 s::

   SAT proof finished - model found: FAIL!
   FAIL: bounded check of 8 cycles, yosys exit 1 after 25 s

On the unchanged RTL at commit 9ac6792 the full proof passes in 838 s (``Of those cells 2938 are proven and 0 are unproven``).

The bounded form was not seen to pass. On the unchanged RTL the eight-cycle check had not finished after 14 minutes and was stopped. Its failure on the mutant is a real difference, because the full proof shows that the unchanged RTL keeps every register and output equal from any common state.

Pin check of the reduced revision
---------------------------------

``make pin-check`` compares the reduced layout with the base, pin by pin. It was tried on placed databases, since every pin is fixed from the floorplan on. The base was the placed database of ``base-07``, and the reduced one came from ``make place REVISION=reduced`` in a build folder of its own, from the stitched netlist of ``base-07``.

A copy of the reduced database was edited: ``core_rst_n`` moved down one M4 track (0.048 um), and ``axi_araddr[3]`` and ``axi_araddr[4]`` exchanged on the south edge. The check found both edits, the exchange once at each pin and once in the order along the edge::

   FAIL pin_check: pin axi_araddr[3] lies south at x 92.784 um, in the base at 92.592 um
   FAIL pin_check: pin axi_araddr[4] lies south at x 92.592 um, in the base at 92.784 um
   FAIL pin_check: pin core_rst_n lies west at 0.0, 74.904 um from the north-west corner, in the base at 0.0, 74.856 um
   FAIL pin_check: south pin 8 from the west is axi_araddr[4], in the base axi_araddr[3]
   FAIL pin_check: south pin 9 from the west is axi_araddr[3], in the base axi_araddr[4]
   FAIL pin_check: 5 problems between .../3_place.odb and .../bad.odb

A second edited copy, of the reduced floorplan database, with one north pin removed, one moved to the east edge, one left unplaced and one moved to M6, failed on each of the four. A missing database, a truncated one and a text file given as a database each stop the check (``FAIL pin_check: no readable REDUCED_ODB``, ``FAIL pin_check: cannot read .../README.md (database file is not an OpenDB Database)``).

On the unedited pair the check passes::

   PASS pin_check: 1677 signal pins (394 west, 962 north, 321 south, 0 east) and 2 supply pins match, die 12.960 um shorter, .../3_place.odb against .../3_place.odb

The supply pins are compared by layer and strap width only, because their M8 straps follow the core height (12 in the base, 10 in the reduced layout). In CI (``make ci-reduced``) the same check compares the reduced floorplan with the base's CI database after global placement, and it passed there with the same counts. The final layouts were not compared, since the reduced revision has not been routed.
