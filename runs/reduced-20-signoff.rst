Reduced revision with branch-buffer moves: ECO stage and sign-off
=================================================================

Run ``reduced-20`` is ``make signoff REVISION=reduced NUM_CORES=8 SIGNOFF_JOBS=4`` of commit 6f990b5 (lock table of commit 700d7dc, ECO hold margin 10 ps) in the build of run reduced-19 (runs/reduced-19-signoff.rst), started once base-20's ECO route had ended. A dry run of the stage reuse on a copy of the build's stamps kept synthesis to the route, so placement, tree, global route and detailed route are reduced-19's. It took 2 h 29 min.

What changed from reduced-19
----------------------------

Reduced-19 failed on hold, port-register skew and clock-pin slew at the west edge. Its ECO stage had split the leaves of engine 0's west-edge registers because they were late, and the splits loaded their parent net further. A scratch session on reduced-19's route showed why those leaves were late: the tree had left the branch buffers ``clkbuf_4_4__f_core_clk_regs`` and ``clkbuf_4_5__f_core_clk_regs`` at x = 63 and 72 um, next to their parent, while every one of their leaf buffers sat at x = 9 to 20 um. Their nets ran 154 and 209 um, the leaf buffers' inputs slewed at up to 162 and 273 ps at SS, and the leaf stages took 56 to 65 ps for leaf nets of 4 to 6 um. ``clkbuf_4_12`` and ``clkbuf_4_13`` on the east side stood 51 and 64 um from the centre of their loads in the same way.

Commit a920e63 keeps a late leaf of several registers unsplit when its buffer's input arrives too late for a leaf stage. Commit 6f990b5 moves a branch buffer to the centre of its loads when a late leaf under it slews at more than 100 ps at its input and the buffer stands more than 25 um from that centre, leaves its leaves unsplit, and keeps the 12 ps hold margin at its registers (Lompoc-KC specification, Clock tree).

ECO stage
---------

On the route's extraction (as in reduced-19: setup -20.1 ps at WC, hold -16.4 ps at BC, core_clk -49.8/+91.4 ps around its mean at SS) the stage moved the four branch buffers::

   [INFO FLW-0930] eco: branch buffer clkbuf_4_4__f_core_clk_regs moved to 16.1, 50.4 um with 1 dummy loads
   [INFO FLW-0930] eco: branch buffer clkbuf_4_13__f_core_clk_regs moved to 211.8, 59.0 um with 0 dummy loads
   [INFO FLW-0930] eco: branch buffer clkbuf_4_12__f_core_clk_regs moved to 219.5, 48.2 um with 0 dummy loads
   [INFO FLW-0930] eco: branch buffer clkbuf_4_5__f_core_clk_regs moved to 15.0, 68.6 um with 0 dummy loads

It kept ``clkbuf_4_7__f_core_clk_regs`` (one late leaf at 111.1 ps of input slew, its loads' centre 15.4 um away), took 16 clock gates one level up as in reduced-19, and added 143 leaf buffers (175 in reduced-19). On the estimate core_clk then read -42.0/+56.5 ps and hold -59.7 ps. The repair inserted 2,261 hold buffers and 37 delay cells and met +10.4 ps at WC and +10.0 ps at BC on the estimate, with setup +10.9 ps; 3,035 cells were placed and the wires of 63,863 signal nets removed and routed again in 1 h 26 min at a peak of 29.5 GB, to no marker and no antenna violation.

.. image:: reduced-20-routed.png

(the final database after the ECO stage, from the flow's report step)

Sign-off
--------

``signoff run`` took 42 min at four jobs, beside base-20's record run. Figures::

   setup func  +10.5 ps SS, +141.6 ps TT, +213.7 ps FF
   hold  func  -19.0 ps SS (3 endpoints), -12.4 ps TT (2), -12.1 ps FF (12, 59.0 ps in all)
   shift       setup +5061.7 ps SS; hold as in func
   data slew   304.6 ps at SS at worst (limit 320 ps); capacitance 18.84 fF at FF (limit 23.04 fF)
   port-register skew 54.7 ps at SS (1 of 2,503 over 50 ps, u_operand0.valid_q), 42.9 ps at TT, 34.8 ps at FF
   clock-pin slew 83.0 ps at TT on 2 pins (limit 60 ps), u_front0.g_map[0].map_q[23]
   IR drop 1.71% VDD, 1.69% VSS; power 68.82 mW (workload activity at TT)
   DRC no marker outside the 16 stock-block rules (31,624 there); LVS, routing, equivalence to the base netlist, frozen logic pass
   cells 59,030 synthesized (the base's stitched netlist, sign-off's count), 69,135 final; SLVT 8.95%; start 48.18%
   SIGNOFF OPEN lompoc_kc_reduced (not signed off): 27 passed; open: slack, clocks, record

Every failing item lies under a pending row (reduced-19's), hence OPEN. The project's checks: four-state, scan shift (16 chains), start utilization, SLVT share, the floorplan check and the pin check pass (1,677 signal pins against base-20's final layout, the die 12.960 um shorter); the clock window fails (core_clk -41.5/+75.6 ps at SS, -32.4/+46.2 ps at FF).

Against reduced-19, hold at FF went from -20.0 ps on 22 endpoints to -12.1 ps on 12, port-register skew at SS from 63.5 ps (5 over) to 54.7 ps (1 over) and at TT from 54.2 ps to 42.9 ps, clock-pin slew from 132.4 to 83.0 ps, and the late side of the window from +79.7 to +75.6 ps at SS; hold at SS went from +4.1 ps to -19.0 ps.

Cause of the remaining misses
-----------------------------

The worst hold path at SS is a scan link from ``u_port0.crossbar_select[45]`` (its gate taken one level up, register clock at 397.8 ps) to ``u_front0.bank_read_row[21]``, whose leaf ``clknet_leaf_32_core_clk_regs`` hangs on the kept branch ``clkbuf_4_7__f_core_clk_regs`` (35.5 fF, nine loads) and took 117.4 ps in its leaf stage: register clock at 492.4 ps, 94 ps after the launch, against 92 ps of data path. Leaf 31 under the same branch was split, so the stage estimated that branch net again from a Steiner tree, and the repair met 10 ps on that estimate; the route brought back the longer routed net. This is the estimate-to-route gap that the specification (Clock tree) already records for the parents of split leaves (base-12), here about 30 ps. The repair that closes it has to run on the routed database's own extraction, after the ECO route: a hold pass on the final database with delay cells at the few failing endpoints and an incremental route of those nets only, as a scripted stage. That stage is not written yet.

The clock-pin slew is again a split leaf of engine 0's slot map (``g_map[0]`` in place of reduced-19's ``g_map[3]``). In reduced-19 the global route took ``g_map[3]``'s far register, which sits on the other side of a macro from its split buffer, round the macro by the south edge (147 um of wire for a 24 x 16 um box); In this run ``clknet_1_1__leaf_u_front0.g_map[0].map_clk_split0`` carries 95.6 um of routed wire for 27.7 um of half-perimeter (read from the final database in a scratch session; its guides were not read). The leaf split places its copy at the centre of its run, and a run that straddles a macro leaves one register behind it; the split should cut runs at macro edges. The port-register miss is one register, ``u_operand0.valid_q``, 4.7 ps over at SS alone.
