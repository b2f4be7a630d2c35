Reduced revision on the mended allocator: route, ECO stage and sign-off
======================================================================

Run ``reduced-19`` is ``make signoff REVISION=reduced NUM_CORES=8 SIGNOFF_JOBS=4`` of commit f3d1796 (lock table of commit 700d7dc, ECO hold margin 10 ps, slew target 304 ps), in base-19's checkout and on the build of run reduced-18 (runs/reduced-18-global-route.rst). Before it started, a dry run of the stage reuse on a copy of the build's stamps, with base-19's stitched netlist in place, kept synthesis to route, and the run's own stage reuse said ``built again from eco on``. Placement, tree and global route are therefore reduced-18's (six threads); the route and everything after it ran on eight.

Detailed route
--------------

The route took 1 h 39 min at a peak of 27.5 GB and ended with no marker (25,577 / 3,451 / 2,386 / 58 / 7 / 7 / 0).

.. image:: reduced-19-routed.png

(the routed database before the ECO stage, from the flow's report step)

ECO stage
---------

On the route's extraction the stage started at setup -20.1 ps (WC), hold -16.4 ps (BC) and 21 slew violations, with core_clk at -49.8/+91.4 ps around its mean at the slow corner. It took 16 clock gates one level up the tree (operand and swizzle slots of engine 0, the select and crossbar gates of engine 0's ports, and read-port groups 1 and 3 and the crossbar of engine 1), split clock leaves with 175 buffers, and read the SDC again (setup -18.0 ps, hold -43.6 ps on the estimate). With the 10 ps margin the hold repair inserted 2,261 buffers in one round (-43.6 to +10.0 ps) and the residue step 37 delay cells::

   [INFO FLW-0950] eco repaired WC: setup 10.9 ps (TNS 0.0 ps), hold 10.4 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 208.9 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 0 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 3049 cells placed, 66105 kept in place, 2947 nets changed

It removed the wires of 63,840 signal nets and routed them again to no marker, with no antenna violation.

Sign-off
--------

Views, the project's checks and ``signoff run`` followed (``signoff run`` took 53 min at four jobs). Figures::

   setup func  +11.4 ps SS, +143.4 ps TT, +213.8 ps FF
   hold  func   +4.1 ps SS, -10.8 ps TT (4 endpoints), -20.0 ps FF (22 endpoints, 157.6 ps in all)
   shift       setup +5065.9 ps SS; hold as in func
   data slew   308.8 ps at SS at worst (limit 320 ps); capacitance 18.87 fF (limit 23.04 fF)
   port-register skew 63.5 ps at SS (5 of 2,503 over 50 ps), 54.2 ps at TT (4), 49.6 ps at FF
   clock-pin slew 132.4 ps at TT on 2 pins (limit 60 ps), u_front0.g_map[3].map_q[14]
   IR drop 1.72% VDD, 1.70% VSS; power 69.08 mW (workload activity at TT)
   DRC no marker outside the 16 stock-block rules (31,602 there); LVS, routing, equivalence, frozen logic pass
   cells 59,030 synthesized (sign-off's count, the base's stitched netlist), 69,154 final; SLVT 8.95%; start 48.18%
   SIGNOFF FAIL lompoc_kc_reduced: failed slack, clocks, electrical (only on its stale pending row); open record

The project's checks: four-state, scan shift (16 chains), start utilization, SLVT share and the floorplan check pass; the clock window fails (core_clk -42.7/+79.7 ps at SS, -32.1/+62.9 ps at FF); the pin check could not run, since base-19 has no final layout yet (``FAIL pin_check: no readable BASE_ODB``).

Data slew, which reduced-14 left open on 11 pins, passes with the 304 ps target.

Cause of the clock and hold misses
----------------------------------

Both come from the clock tree of the ungated west registers (``core_clk_regs``), not from the hold margin. In reduced-18's tree the leaves ``clknet_leaf_0`` to ``3``, ``34``, ``35`` and ``135`` of engine 0's front-end registers at the west edge hang on one parent net, ``clknet_4_4__leaf_core_clk_regs``, whose driver sits at x = 62.5 um and whose leaf buffers sit at x = 13 to 19 um. On the route's extraction their registers were 40.5 to 47.5 ps after the mean, and those of leaves 33 and 36 to 42 (among them leaf 36, fed from ``clkbuf_4_5__f_core_clk_regs``) 85.7 to 91.4 ps. The ECO stage's window rule splits a leaf that has a register more than 35 ps late, so it added seven ``split0`` buffers to the first parent net alone, which made its far end slower still. The worst hold path at FF launches from ``clkbuf_leaf_36_core_clk_regs_split0`` (register clock at 262 ps) and captures at ``clkbuf_leaf_35_core_clk_regs_split0``, whose stage alone reads 107.8 ps at FF, at 323 ps: 61 ps of skew on a scan link that the repair had met with 10 ps on its estimate. The clock-pin slew is a split leaf of ``u_front0.g_map[3]`` whose far register (``map_q[14]``, 23 um west of its driver) the router reached with 147 um of wire (M3 77 um, M5 40 um) for a 24 x 16 um box.

A leaf split mends a slow leaf wire, not lateness above the leaf. What the stage needs is to tell the two apart: a leaf whose buffer's own input arrives late is left alone (or its parent net is split nearer its loads), and only a leaf whose registers are late after its buffer is split. That change, and a new ECO stage of reduced-19's route, are the next step; neither is made here.
