Base revision: ECO stage and sign-off on base-15's route
========================================================

Run ``base-16`` is ``make signoff`` of commit 9e3511b (twelve threads, four sign-off jobs) in the build of run base-15. Stage reuse found every group up to the route unchanged and started again from the ECO stage::

   stage_reuse: built again from eco on

So synthesis and placement are base-14's, and the tree, global route and detailed route are base-15's (commit 2e61161, runs/base-15-global-route.rst). The ECO stage is that of commit 27e3697, with the hold residue step.

Routed input
------------

The route stage's final report and the ECO stage read base-15's routed database on its own extraction with the flow's SDC::

   [INFO FLW-0950] eco before WC: setup 9.0 ps (TNS 0.0 ps), hold -15.5 ps (TNS -342.4 ps)
   [INFO FLW-0950] eco before BC: setup 241.0 ps (TNS 0.0 ps), hold -32.8 ps (TNS -4870.3 ps)
   [INFO FLW-0951] eco before: 280 slew, 9 capacitance and 0 fanout violations
   [INFO FLW-0947] eco extracted: core_clk at the slow corner -56.5/+118.1 ps around its mean
   [INFO FLW-0943] eco: core_clk mean 453.9 ps at the slow corner, 156 leaves late and 79 early beyond 35 ps

The flow's drop analysis read 2.04% on VDD and 1.75% on VSS, at 73.3 mW.

ECO repair
----------

The stage split 156 late leaves, delayed 79 early ones (242 clock buffers), buffered 155 slew nets and added 408 hold buffers for 526 endpoints. The residue step found nothing below the margin::

   [INFO FLW-0947] eco estimated: core_clk at the slow corner -36.1/+90.9 ps around its mean
   [INFO FLW-0940] hold repair round 1: worst hold -28.5 -> 3.0 ps
   [INFO FLW-0905] eco: hold residue at 0 endpoints, 0 delay cells, 0 still below the margin
   [INFO FLW-0950] eco repaired WC: setup 5.3 ps (TNS 0.0 ps), hold 4.9 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 241.7 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 36 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 822 cells placed, 66930 kept in place, 913 nets changed

The window leaves did not bring the late registers in: +118.1 ps fell only to +90.9 ps on the estimate.

Why the read-port registers are late
------------------------------------

The latest registers are read-port registers (112 of the 156 late leaves belong to the eight port gates). A probe read the clock path of ``clknet_4_11__leaf_u_port0.g_port[1].port_clk`` (+118.1 ps) on the route stage's database and extraction at SS. Arrivals at each cell's input and output, in ps::

   clkbuf_2_1_0_core_clk                     BUFx12f  216.5  250.1  fanout 16
   clkbuf_leaf_6_core_clk                    BUFx8    314.8  376.0
   u_port0.g_port[1].u_gate.u_icg            ICGx2    377.8  398.5  at x 50.3
   clkbuf_0_u_port0.g_port[1].port_clk       BUFx8    398.6  434.4
   clkbuf_2_2_0_u_port0.g_port[1].port_clk   BUFx12f  454.6  488.5  at x 80.7
   clkbuf_4_11__f_u_port0.g_port[1].port_clk BUFx8    521.0  569.9  at x 102.0

Two wires take 65 and 33 ps. The same probe compared the wire capacitance of every clock net on the extraction with the placement estimate that the tree step balances on. In total they agree (7,836 against 7,794 fF), but single nets do not. The largest differences are the upper nets of the core tree and of the read-port subtrees, and the macro clock taps::

   clknet_2_3_0_core_clk                       pins  3  extracted 34.2 fF  estimate  9.4 fF
   clknet_2_1_0_core_clk                       pins 16  extracted 51.4 fF  estimate 33.3 fF
   clknet_2_2_0_u_port0.g_port[0].port_clk     pins  5  extracted 27.0 fF  estimate 10.8 fF
   u_copy0.g_bank[1].u_read_gate.u_icg_second_tap_clk  extracted 21.6 fF  estimate  7.1 fF

The clock picture of the final layout shows the tree's cells in the pair channels and its nets running across the macro row between them.

.. image:: base-16-clocks.png

The read-port registers sit in the pair channels of their copy, between the macros (y 60 to 94 um), and each port's subtree joins four channels. Its nets cross the macros, whose keep-out blocks the lower layers, and the router takes them round. The estimate follows the Steiner tree across the macros. The register arrivals on the extraction correlate with the estimate's at r = 0.24 for ``core_clk`` (0.87 for ``fabric_clk``, whose tree lies south of the macro row), and no single wire resistance and capacitance for the clock brings them together (r between 0.17 and 0.26 from 19 to 100 ohm/um). The balance at the tree stage therefore cannot see these delays, and the ECO stage's leaf splits cannot undo them, since they lie above the leaves.

Route
-----

The stage removed the wires of 66,768 nets and routed them again on twelve threads in 2 h 15 min, with a peak of 32.4 GB. No antenna violation was found, so no repair round ran::

   [INFO DRT-0199]   Number of violations = 26616.
   [INFO DRT-0199]   Number of violations = 3520.
   [INFO DRT-0199]   Number of violations = 2401.
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0963] eco: 0 antenna repair rounds
   [INFO FLW-0954] eco after: 0 router markers

.. image:: base-16-routed.png

Sign-off and checks
-------------------

``make signoff`` then wrote the views and ran the checks on the ECO stage's final database. Every setup and hold check passes at every corner and in both modes, for the first time on this block:

.. list-table::
   :header-rows: 1

   * - sign-off, worst slack
     - SS
     - TT
     - FF
   * - func setup
     - +3.1 ps
     - +167.7 ps
     - +250.1 ps
   * - func hold
     - +2.9 ps
     - +5.6 ps
     - +0.5 ps
   * - shift setup
     - +1556.9 ps
     - +1677.8 ps
     - +1743.3 ps
   * - shift hold
     - +2.9 ps
     - +5.6 ps
     - +0.5 ps

Sign-off's pending row for slack therefore failed as stale and was removed. Lock, placement, size, structure, design, grid, lvs, equiv, macros, power, parasitics, corners, rtl, crossings, bench, coverage, ir (2.03% VDD, 1.97% VSS at 70.8 mW), routing, gatesim, drc (33,911 markers in the rules that stock blocks break too) and mutants passed. The four-state simulation, the scan shift simulation (16 chains, 2,149 bits), start utilization (43.09%) and SLVT share (10.39% of 67,752 cells) passed.

Data slew failed at every corner in both modes::

   fail slew/func/SS: 32 pins over; worst _69147_/A2 0.4839 ns (at most 0.32), _69181_/A2 0.4838 ns (at most 0.32)
   fail slew/func/FF: 30 pins over; worst _69147_/A2 0.4763 ns (at most 0.32), _69181_/A2 0.4761 ns (at most 0.32)

Thirty of the pins are the loads of ``place14444`` (BUFx5), a select buffer of engine 0's read ports. The buffer sits at x = 49 um in one pair channel, and 30 of its 32 loads lie in the next channel at x = 72 to 79 um. Its net has 36.7 fF of wire for 65 um of half perimeter, so the router took it round the macros, and the slew at the far loads is the same at FF as at SS, which shows a wire too long for any driver. The ECO stage's repair had counted the same pins (36 slew violations left after its upsizing) and could not mend them by sizing.

The project's clock window failed as it did on the stage's estimate::

   SUMMARY core_clk WC mean 453.5 low -35.1 high +90.5 port 63.0 slew 41.6 buffers 1688
   FAIL clock_arrivals: core_clk at WC spreads -35.1/+90.5 ps, beyond +-40 ps
   SUMMARY core_clk BC mean 273.7 low -34.8 high +82.9 port 49.3 slew 35.7 buffers 1688

The floorplan check failed on 3,191 chain links: it followed scan links only through buffers, and hold repair has used the HB delay cells since commit 2e61161. With the check corrected (commit b2d9289) it passes on the same final database::

   PASS floorplan_check: .../eco/6_final.odb, start 43.09%, 16 macros, 1679 pins, 10331 flops on 16 chains

Fix that followed
-----------------

The ECO stage gets a slew residue step after its upsizing: the loads of a net that are still over the limit get a BUFx4 at their centre, or halfway to the driver where there is one load, so that only the new buffer's input crosses. Run on the route stage's database up to the end of the repair, it buffered four nets (``net14444`` with 30 loads, and three nets with one to four loads), and the stage's count of slew violations went from 36 to 0 on its estimate, with the same setup (+5.3 ps) and hold (+3.0 ps). On base-16's final database and extraction at SS it selected the same 32 pins that sign-off reports, on three nets, and none was left over the limit on the estimate afterwards. The rule for a single load (halfway to the driver) was added after the first of these two probes and was run in the second only. Whether the routed result meets the limit has not been seen, since that needs another route of the ECO stage.

For the clock window no fix has been tried yet. The nets that the estimate misses are those that cross the macro row, so the candidates are to balance the tree on a global route of the clock nets instead of the placement estimate, or to give each read-port gate's subtree a branch for each pair channel.

Verdict
-------

Sign-off's constrained, sdc, exceptions and goals checks passed as well. Its clocks check found two port registers beyond the 50 ps that it allows at SS, and one at TT::

   fail port_skew/func/SS/core_clk: 0.059402 ns (at most 0.05), u_front1.skid_q[104]$_DFF_P_/CLK at 0.4845, mean 0.4251; 2 of 2503 port registers over
   fail port_skew/func/TT/core_clk: 0.050481 ns (at most 0.05), u_front1.skid_q[104]$_DFF_P_/CLK at 0.3674, mean 0.3169; 1 of 2503 port registers over
   SIGNOFF FAIL lompoc_kc (not signed off): 25 passed; failed: slack, electrical; open: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

``u_front1.skid_q[104]`` takes a west input, but the placer put it at x = 126 um beside its loads, and the tree hangs it alone on a leaf at the end of a 93 um wire from the skid gate's branch at x = 33 um (+98.7 ps before the ECO stage, +59.4 ps after it). The clocks failure counted as open only because the old pending row for clock-pin slew (base-10) still stood; clock-pin slew itself now passes (41.6 ps at SS by the project's check). The slack failure is that pending row for slack, under which nothing fails any more. Both rows are replaced by base-16's figures.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base-12 (15d09a1)
     - base-16 (9e3511b)
   * - setup, worst (SS)
     - -7.6 ps
     - +3.1 ps
   * - hold, worst (FF)
     - -10.5 ps
     - +0.5 ps
   * - data slew over 320 ps
     - 0 pins
     - 32 pins at SS
   * - core_clk window (project check, SS)
     - -40.5/+41.5 ps
     - -35.1/+90.5 ps
   * - port-register skew (SS)
     - check not finished
     - 59.4 ps on 2 registers
   * - IR drop VDD / VSS
     - passed, figures not recorded
     - 2.03% / 1.97% at 70.8 mW
   * - cells (synthesized, final)
     - 57,379 / 68,131
     - 56,794 / 67,752

Not checked
-----------

The slew residue step has not been through a routed run, and neither fix for the clock window nor one for the far port register has been tried. The project's clock check reads SS and FF only, as specified, so the window at TT was not read. No run with ``--record`` was made, since the run did not pass.
