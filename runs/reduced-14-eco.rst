Run reduced-14: ECO stage with gate taps
========================================

Run reduced-14 is the reduced revision's ECO stage built again on reduced-12's routed database (``make eco-final REVISION=reduced``, twelve threads, checkout at commit a5bd643), followed by the pin check, the views and the checks by their make targets. It carries the ECO stage's gate taps (commit 5c71bb9) and its capacitance margin (commit a4764ad), but not the second reading of the SDC (commit b9218c6), which came later. It ran from 18:29 to 20:15 beside base-17's views and sign-off, and its route peaked at 30.5 GB.

Cause
-----

Reduced-13's sign-off failed on 11 port registers of one operand gate, ``u_operand0.g_operand[5]``, 51.8 ps after the mean at SS, and on one net 2% over its driver's capacitance limit.

ECO stage
---------

The stage moved seven gates up the tree, the operand gate among them::

   [INFO FLW-0947] eco extracted: core_clk at the slow corner -43.7/+47.6 ps around its mean
   [INFO FLW-0908] eco: clock gate u_operand0.g_operand\[5\].u_gate.u_icg taken from clknet_leaf_9_core_clk, registers +42.7/+47.5 ps, +10.6/+15.5 ps expected, enable slack 320.5 ps
   [INFO FLW-0916] eco: 7 clock gates taken one level up, 4 buffers left without load removed
   [INFO FLW-0960] eco: 50 clock leaf buffers added, 0 removed
   [INFO FLW-0947] eco estimated: core_clk at the slow corner -37.3/+36.8 ps around its mean
   [INFO FLW-0950] eco repaired WC: setup 6.2 ps (TNS 0.0 ps), hold 4.3 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 207.8 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 0 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 251 cells placed, 65636 kept in place, 242 nets changed
   [INFO DRT-0199]   Number of violations = 26205.
   [INFO DRT-0199]   Number of violations = 3518.
   [INFO DRT-0199]   Number of violations = 2582.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0954] eco after: 0 router markers

Checks
------

::

   PASS pin_check: 1677 signal pins (394 west, 962 north, 321 south, 0 east) and 2 supply pins match, die 12.960 um shorter, .../lompoc_kc_reduced/eco/6_final.odb against .../lompoc_kc/eco/6_final.odb
   PASS start_utilization: 48.27% (12632.9 um2 of cells and macros in 26174.0 um2 of core), target 48%
   PASS slvt_share: 10.58% (6968 of 65887 cells), limit 28.0%
   PASS floorplan_check: .../lompoc_kc_reduced/eco/6_final.odb, start 48.27%, 16 macros, 1679 pins, 10331 flops on 16 chains
   SUMMARY core_clk WC mean 444.8 low -35.2 high +36.5 port 36.5 slew 52.3 buffers 1545
   SUMMARY core_clk BC mean 262.7 low -31.4 high +24.9 port 30.6 slew 42.7 buffers 1545
   SUMMARY fabric_clk WC mean 285.8 low -12.0 high +11.3 port 12.0 slew 30.5 buffers 417
   SUMMARY fabric_clk BC mean 165.1 low -11.9 high +9.6 port 11.9 slew 20.1 buffers 417

The base layout of the pin check is base-17's final layout. The clock window of the specification now holds in the reduced revision at both corners: core_clk -35.2/+36.5 ps at SS against reduced-13's -37.3/+55.4 ps. The four-state simulation passed.

Sign-off
--------

``make signoff-run REVISION=reduced`` (four jobs, 69 minutes)::

   PASS  slack        36 of 36 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 3268 s
   FAIL  clocks       16 of 17 items passed, 4162 s
   SIGNOFF FAIL lompoc_kc_reduced (not signed off): 27 passed; failed: clocks; open: electrical, record; not applicable: antenna, rebuilt, levels, faults

The clocks check failed only on its pending row, which had nothing left under it, and the row is removed.

.. list-table::
   :header-rows: 1

   * - item
     - reduced-13
     - reduced-14
   * - setup, func, SS / TT / FF
     - +0.6 / +149.0 / +212.1 ps
     - +0.9 / +148.0 / +211.5 ps
   * - hold, func, SS / TT / FF
     - +1.8 / +5.6 / +0.5 ps
     - +1.6 / +5.4 / +0.8 ps
   * - setup, shift, SS
     - +1528.7 ps
     - +1533.9 ps
   * - port registers from the mean, SS
     - 51.8 ps (11 over 50 ps)
     - 33.5 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 45.5 ps
     - 45.1 ps
   * - capacitance, worst pin
     - 23.52 fF against 23.04 fF
     - 22.18 fF
   * - data slew over 320 ps, SS
     - none (312.8 ps at worst)
     - 11 pins, up to 326.8 ps
   * - core_clk window, SS (project check)
     - -37.3/+55.4 ps
     - -35.2/+36.5 ps
   * - IR drop, VDD / VSS
     - 2.17% / 2.23% at 69.0 mW
     - 2.17% / 2.23% at 68.9 mW
   * - DRC markers in stock-class rules
     - 31,185
     - 31,144
   * - cells
     - 65,903
     - 65,887

LVS, equivalence to the base netlist, the frozen logic check, routing, gate-level simulation, the bench, coverage, mutants, crossings, power, exceptions, constrained, sdc and goals pass.

Open
----

- Data slew: 11 input pins (``place13904/A`` and ten B1 inputs of nearby gates) read up to 326.8 ps at SS after the new route, 6.8 ps over. The stage repairs slew with a 5% margin, but on the input's extraction, and its slew residue step takes only pins already over the limit there. Every net is routed again, so a net near the limit on the input can end over it.
- Record: runs/signoff.csv has no row for this configuration.
- The second reading of the SDC and the hold margin under moved gates (commit b9218c6) were not in this run.
