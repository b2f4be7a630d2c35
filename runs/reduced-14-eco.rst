Run reduced-14: ECO stage with gate taps
=========================================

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
