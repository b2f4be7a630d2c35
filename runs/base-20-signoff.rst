Base revision with the 10 ps ECO hold margin: ECO stage and sign-off
====================================================================

Run ``base-20`` is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4`` of commit a920e63 (lock table of commit 700d7dc, ECO hold margin 10 ps) in the build of run base-19 (runs/base-19-layout.rst). A dry run of the stage reuse on a copy of the build's stamps kept synthesis to the route, and the run's own stage reuse said ``built again from eco on``, so placement, tree, global route and detailed route are base-19's (eight threads). It took 2 h 25 min: the ECO stage with its route, the report step and GDS, the views, the project's checks and ``signoff run``.

ECO stage
---------

On the route's extraction the stage started at setup +13.2 ps (WC) and hold -8.3 ps (BC), 74 slew and 1 capacitance violations, core_clk at -40.0/+68.5 ps around its mean at the slow corner. It took four clock gates one level up the tree (engine 0's search gate, engine 1's packet gate and engine 0's read-port groups 1 and 2), added 70 clock-leaf buffers, and read the SDC again (setup -7.0 ps, hold -39.2 ps on the estimate). No branch buffer met the rule that commit 6f990b5 added (no late leaf's input slews above 100 ps), and no late leaf was kept for a late input. The repair inserted 1,488 hold buffers, upsized three slew drivers, put 3 delay cells at three endpoints and one net's loads behind a buffer::

   [INFO FLW-0950] eco repaired WC: setup 10.3 ps (TNS 0.0 ps), hold 12.1 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 218.0 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 0 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 2892 cells placed, 66847 kept in place, 2905 nets changed

It removed the wires of 64,604 signal nets and routed them again in 1 h 20 min at a peak of 30.9 GB, to no marker and no antenna violation.

The ECO script changed at commit 6f990b5 (branch buffers), after this run had passed its decisions. The decision part of 6f990b5's script (up to the second reading of the SDC) was run once on this run's input in a scratch session: its log lines from the start to that point equal base-20's, line for line, with no branch buffer to move. The rest of the script differs only in that the wider hold margin also covers the (here empty) set of registers under moved branch buffers. ``make signoff`` at 6f990b5 or later builds this stage again, since its script's content changed; that rebuild has not been run.

.. image:: base-20-routed.png

(the final database after the ECO stage, from the flow's report step)

Sign-off
--------

``signoff run`` took 40 min at four jobs. Figures::

   setup func  +1.1 ps SS, +153.0 ps TT, +217.0 ps FF
   hold  func  +9.0 ps SS, +7.8 ps TT, +2.8 ps FF
   shift       setup +5104.8 ps SS, hold as in func
   data slew   308.7 ps at SS at worst (limit 320 ps); capacitance 18.28 fF at FF (limit 23.04 fF)
   port-register skew 45.3 ps at SS, 33.7 ps at TT, 28.2 ps at FF (limit 50 ps)
   clock-pin slew 47.5 ps at TT (limit 60 ps)
   IR drop 1.80% VDD, 1.70% VSS; power 70.12 mW (workload activity at TT)
   DRC no marker outside the 16 stock-block rules (32,610 there); LVS, routing, equivalence pass
   cells 56,752 synthesized (sign-off's count), 69,739 final; SLVT 9.10%; start 43.02%
   SIGNOFF FAIL lompoc_kc (not signed off): 27 passed; failed: slack; open: record

Every slack item passed; ``slack`` failed only on the pending row of base-18's hold miss, which had nothing left under it (``nothing fails under the pending row lompoc_kc:slack:hold/*: remove the row``). The row was removed and the record row with it, and ``signoff run --record`` followed on the same build (below).

The project's checks: four-state, scan shift (16 chains, 780 cycles), start utilization, SLVT share and the floorplan check pass; the clock window fails (core_clk -60.4/+51.9 ps at SS), as on base-18: the early side is engine 0's read-port groups 1 and 2 after their gate taps (-49.2 and -44.1 ps as groups), the late side engine 0's header slots.

Setup at SS has 1.1 ps left, on a path from engine 1's search header register to engine 0's; the ECO stage's 5 ps setup margin held 10.3 ps on its estimate.

Record run
----------

``signoff run signoff/lompoc_kc.toml -j 4 --record`` followed on the same build from commit 9d37786, which removed the two pending rows, with its own output folder (38 min, beside reduced-20's sign-off)::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lompoc_kc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is that run's output. The base revision is signed off on base-20's layout. That layout was built by commit a920e63's ECO script; ``make signoff`` of a later commit builds the ECO stage again, since commit 6f990b5 changed the script (see above), and that rebuild has not been run. The project's clock window (not a sign-off check) still fails on it.
