Reduced revision: base chains kept, global route stopped on congestion at the west edge
=======================================================================================

Run ``reduced-09`` is ``make place``, ``cts`` and ``grt`` with ``REVISION=reduced`` (four threads) on the flow of commit 1eeb156 and later, from the scan netlist of run base-13's placed database (RTL 277758f). It is the first reduced run that keeps the base's scan chains (runs/reduced-08-placement.rst)::

   [INFO FLW-0911] cells 8138.6 um2, macros 4494.3 um2, core 242.352 x 108.000 um (56 steps), start 48.27%, strip 6 steps (12.96 um) for 48.27%
   [INFO FLW-0942] scan chains of the base netlist kept, list from /work/rel/r14/build/base/out/lompoc_kc.scan_chains.txt

The floorplan check passed on the placed database with the base's chain list (10,331 flops on 16 chains), which it follows through the repair buffers.

ORFS never writes its canonical RTLIL file when it starts from a given netlist, so the tree stage ran synthesis, floorplan and placement again before the tree. The flow now leaves an empty one in the reduced revision after synthesis (commit 9609ee3), and this run's results were dated to match by hand before the global-route stage.

Tree and global route
---------------------

The balance step moved 39 gates and added 37 delay buffers (core_clk mean 434.9 ps). Setup after the tree was repaired with 249 endpoints, and hold went from -67.5 ps (2,602 endpoints) to 0.0 ps in one round.

Global routing had no overflow (M2 65.5%, M4 61.6%, M5 34.3%, M6 54.5%, M7 8.5%). Setup went from -69.0 ps (1,156 endpoints, a header-slot gate enable) to its 15 ps margin, and hold from -44.3 ps (3,229 endpoints) to -5.4 ps and then +0.2 ps in the second round::

   final |       0 |     184 |        8 |      0 |     4 |    +0.0% |   15.066 |     -883.8 |        0.0 |      0 | u_refill.u_response_fifo.g_word\[4\].u_gate.u_icg/ENA
   [INFO FLW-0940] hold repair round 1: worst hold -44.3 -> -5.4 ps
   [INFO FLW-0940] hold repair round 2: worst hold -5.4 -> 0.2 ps

Reduced-07, whose chains had been stitched again by its own placement, stopped at -75.7 ps in the same repair on a slot-map scan input.

The incremental route after the repair then worked for almost two hours and stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report names six gcells with one track of horizontal overflow each, all at x = 6.84 um and y = 2.3 to 13.1 um, the south end of the west pin group. The nets through them are west inputs (``seq1_bundle_data``), scan ports and hold buffers: the port buffers stand at their pins since commit 15b4a12, the west inputs' hold buffers gather beside them, and in the reduced revision the pin group ends 8 um above the south edge, so the wires cannot spread south. The incremental route ran its 50 congestion iterations on these six gcells. Commit bb3dd5b lets the incremental routes end with congestion after 10 iterations, counts the gcells left over capacity, and fails above 20; the detailed router takes the rest. Run reduced-10 is the global-route stage again on this tree with that change.

Run reduced-10
--------------

Run ``reduced-10`` is the global-route stage of commit bb3dd5b on reduced-09's tree, with the incremental routes allowing congestion. Its repair repeated reduced-09's figures. The first incremental route ended with a warning instead of an error::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO FLW-0948] incremental global route: 0 gcells left over capacity (.../congestion_post_repair.rpt)

The count was wrong: the router writes to the report file of the session's first route (``congestion.rpt``), which listed 81 gcells over capacity (61 by one track, 17 by two, 2 by three, 1 by five), again at the west edge from y = 0 to 15 um. The second repair round then read setup at -205.9 ps on the front end's skid-register gate enable, the path from the west bundle inputs through those gcells, and stopped in its first update::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -205.859 |    -2521.3 |    -4463.9 |    306 | u_front1.u_skid_gate.u_icg/ENA
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every ``global_route`` call sets the router's congestion flag anew, so the second round's ``-start_incremental`` without ``-allow_congestion`` made the next update of the congested routes an error. Since commit 682b695 the count reads every report written during the call, and since commit 6914bb0 every incremental route in the stage and in the ECO stage allows congestion. The setup figure of -205.9 ps rests on routes that detour around those gcells; it is not a figure of the detailed route. Run reduced-11 is the stage again at 6914bb0.

Run reduced-11
--------------

Run ``reduced-11`` is the global-route stage of commit 6914bb0 on the same tree (1 h 49 min). It went through, but the congestion that it now allows costs setup on the west inputs::

   [INFO FLW-0948] incremental global route: 81 gcells left over capacity (.../congestion.rpt)
   final |       0 |     175 |       11 |      0 |     8 |    +0.0% | -186.015 |    -1410.6 |   -12841.5 |    117 | u_front1.u_bundle_gate.u_icg/ENA
   [INFO FLW-0940] hold repair round 1: worst hold -15.6 -> 0.2 ps
   [INFO FLW-0948] incremental global route: 91 gcells left over capacity (.../congestion.rpt)
   worst slack max -165.1
   worst slack min 0.2
   tns max -11646.5

The misses are the front end's gate enables and registers fed from the west inputs, whose global routes detour around the gcells over capacity at the west edge. Allowing the congestion therefore only moves the problem: the guides that the detailed router follows go round the same gcells. The cause is the number of hold buffers there (1,198 of 2,249 after base-14's tree lie within 15 um of the west edge), which the next change must reduce; the detailed route of this stage was not run.

Run reduced-12
--------------

Run ``reduced-12`` is the tree and global-route stages of commit 2e61161 (hold repair may use the LVT delay cells; runs/base-15-global-route.rst) on reduced-09's placement. The tree stage ended at setup +0.2 ps and hold -2.2 ps after legalization, with 1,725 hold cells (36 min). The global-route stage took 1 h 50 min::

   [INFO FLW-0940] hold repair round 1: worst hold -50.8 -> -21.4 ps
   [INFO FLW-0948] incremental global route: 1 gcells left over capacity (.../congestion.rpt)
   [INFO FLW-0948] incremental global route: 1 gcells left over capacity (.../congestion.rpt)
   worst slack max 15.3
   worst slack min -21.4
   tns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - reduced-11 (BUFx2)
     - reduced-12 (HB cells)
   * - setup after the stage
     - -165.1 ps (TNS -11.6 ns)
     - +15.3 ps
   * - hold after the stage
     - +0.2 ps
     - -21.4 ps (TNS -28.9 ps)
   * - gcells over capacity at the end
     - 91
     - 1
   * - hold cells (within 15 um of west)
     - 6,546 (1,805)
     - 4,228 (777)
   * - cells
     - 68,036
     - 65,666

The hold miss is on seven scan links that the resizer gives up on, the worst ``u_swizzle0.g_slot[3].slot_q[13]`` SI (+0.9 ps on the tree's estimate). Its cause and the ECO stage's step for it are in runs/base-15-global-route.rst. The detailed route of this stage was started next.

Detailed route of reduced-12
----------------------------

The detailed route ran at twelve threads (2 h 11 min, peak 28.7 GB) while base-15's was held back, since both do not fit in memory at once. It ended with no violation and no antenna violation, in the same number of passes and at about the same counts as base-12's route::

   [INFO DRT-0199]   Number of violations = 25734.   (0th iteration; base-12: 25,127)
   [INFO DRT-0199]   Number of violations = 3616.    (1st; base-12: 3,340)
   [INFO DRT-0199]   Number of violations = 2555.    (2nd; base-12: 2,288)
   [INFO DRT-0199]   Number of violations = 91.      (3rd; base-12: 57)
   [INFO DRT-0199]   Number of violations = 0.       (8th, stubborn tiles)
   [INFO ANT-0002] Found 0 net violations.

.. image:: reduced-12-routed.png

A probe timed its final database with the flow SDC on its own extraction (``6_final.spef``, read for each corner)::

   corner WC: setup -5.9 ps (TNS -56.4 ps), hold -6.0 ps (TNS -29.5 ps)
   corner BC: setup 211.7 ps (TNS 0.0 ps), hold -23.0 ps (TNS -169.1 ps)

The worst setup endpoints are lock-table registers (``entry_zero_q[6]``, ``entry_used_q[4]``), the worst hold endpoint the scan link that global route left at -21.4 ps, and then slot-map registers of the front ends at about -7 ps. The flow's final report put the static IR drop at 2.11% on VDD and 2.31% on VSS. These are the figures that the ECO stage starts from; neither the ECO stage nor sign-off has run on this database.
