Run base-17: ECO stage with gate taps
======================================

Run base-17 is ``make signoff`` of commit 5c71bb9 in the build of base-16. Stage reuse kept synthesis and placement of base-14 and the tree, global route and route of base-15 (commit 2e61161), and built the ECO stage again, because the stage now balances the gated subtrees on the extraction (see the specification, Clock tree). The stage ran on twelve threads from 16:45 to 18:28, 1 h 43 min, of which the route took 1 h 29 min at a peak of 32.5 GB.

Cause
-----

On base-16 the read-port registers lay up to +90.5 ps from the mean at SS, and a skid register of engine 1 lay 59.4 ps from the mean, beyond sign-off's 50 ps for port registers. The read-port subtrees join four pair channels across the macro row, and their upper clock nets are routed two to three and a half times longer than the estimate that the tree was balanced on. The skid register hung on a one-register leaf that the placer had left 93 um from its branch, and a leaf with one register cannot be split.

Fix
---

The ECO stage reads every register clock pin on the input's extraction, groups the registers by clock gate, and takes a gate whose latest register is more than 35 ps after the mean one level up the tree, where that lowers the group's worst offset and leaves the enable at least 50 ps of setup slack. A late leaf with one register loses its buffer. The stage's own lines on base-15's extraction::

   [INFO FLW-0947] eco extracted: core_clk at the slow corner -56.5/+118.1 ps around its mean
   [INFO FLW-0908] eco: clock gate u_port0.g_port\[1\].u_gate.u_icg taken from clknet_2_1_0_core_clk, registers +49.5/+118.1 ps, -13.5/+55.1 ps expected, enable slack 380.8 ps
   [INFO FLW-0908] eco: clock gate u_port1.g_port\[3\].u_gate.u_icg taken from clknet_2_3_0_core_clk, registers +20.9/+38.4 ps, -36.2/-18.7 ps expected, enable slack 208.7 ps
   [INFO FLW-0909] eco: clock gate u_front1.u_skid_gate.u_icg kept, registers +27.5/+98.7 ps, -48.5/+22.7 ps one level up, enable slack 91.8 ps
   [INFO FLW-0917] eco: clock leaf clknet_3_1__leaf_u_front1.skid_clk_split3_split1 removed, u_front1.skid_q\[104\]$_DFF_P_ joins clknet_2_0_0_u_front1.skid_clk
   [INFO FLW-0916] eco: 16 clock gates taken one level up, 4 buffers left without load removed
   [INFO FLW-0960] eco: 95 clock leaf buffers added, 3 removed
   [INFO FLW-0947] eco estimated: core_clk at the slow corner -56.7/+40.7 ps around its mean
   [INFO FLW-0907] eco: slew residue on 4 nets
   [INFO FLW-0950] eco repaired WC: setup 5.3 ps (TNS 0.0 ps), hold 4.9 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 241.7 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 0 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 590 cells placed, 66923 kept in place, 664 nets changed

The slew residue step put the 30 far loads of the read-port select buffer that failed on base-16 (``net14444``) behind a BUFx4 of their own. The router ended with no marker::

   [INFO DRT-0199]   Number of violations = 25966.
   [INFO DRT-0199]   Number of violations = 3475.
   [INFO DRT-0199]   Number of violations = 2461.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0963] eco: 0 antenna repair rounds

Routed clock
------------

A probe on the final database and its extraction (flow corners, core_clk, offsets from the mean of all registers) read the gated groups as follows:

.. list-table::
   :header-rows: 1

   * - group
     - base-15 extraction
     - expected by the stage
     - base-17 extraction
   * - ``u_port0.g_port[0]``
     - +65.2/+113.7 ps
     - +2.1/+50.7 ps
     - -0.5/+40.8 ps
   * - ``u_port0.g_port[1]``
     - +49.5/+118.1 ps
     - -13.5/+55.1 ps
     - -13.2/+55.4 ps
   * - ``u_port0.g_port[2]``
     - +33.1/+56.0 ps
     - -47.8/-24.9 ps
     - -46.2/-23.8 ps
   * - ``u_port1.g_port[0]``
     - +22.0/+70.1 ps
     - -35.0/+13.1 ps
     - -53.5/-7.9 ps
   * - ``u_port1.g_port[3]``
     - +20.9/+38.4 ps
     - -36.2/-18.7 ps
     - -54.9/-37.5 ps

The gates of engine 0's read ports landed where the stage expected them, and the latest register of the block now reads +55.4 ps (``u_port0.g_port[1]``) instead of +118.1 ps. The latest port register reads +24.8 ps from the port registers' mean, against +99.7 ps on the input. What is left on the late side is the spread inside one read-port group (68 ps in ``u_port0.g_port[1]``), whose leaves lie in four pair channels, and a gate move shifts the whole group. The gates of engine 1's read ports landed about 18 ps earlier than expected, so their earliest registers read -54.9 ps. Their new parent net, ``clknet_2_3_0_core_clk``, reads 260.5 ps at the gates where the input read 297.3 ps at the same place, because the net was routed again without its detour. The stage takes the upper nets as the input's route left them, so a detour that the new route drops moves the whole group.

Checks and sign-off
-------------------

The project's checks on the final layout::

   PASS start_utilization: 43.09% (12632.9 um2 of cells and macros in 29314.9 um2 of core), target 43%
   PASS slvt_share: 10.43% (7040 of 67513 cells), limit 28.0%
   PASS floorplan_check: .../lompoc_kc/eco/6_final.odb, start 43.09%, 16 macros, 1679 pins, 10331 flops on 16 chains
   SUMMARY core_clk WC mean 438.4 low -54.9 high +55.4 port 31.0 slew 66.7 buffers 1534
   FAIL clock_arrivals: core_clk at WC spreads -54.9/+55.4 ps, beyond +-40 ps
   SUMMARY core_clk BC mean 263.6 low -30.8 high +60.9 port 22.5 slew 53.0 buffers 1534
   FAIL clock_arrivals: core_clk at BC spreads -30.8/+60.9 ps, beyond +-40 ps
   PASS scan_shift: 16 chains, core_clk 12 (lengths 679 x4, 680 x8), fabric_clk 4 (lengths 543, 544 x3), 780 shift cycles, .../lompoc_kc.v, 187 s

The four-state simulation passed. Sign-off on ``signoff/lompoc_kc.toml``::

   FAIL  slack        30 of 36 items passed, 1188 s
   FAIL  clocks       16 of 17 items passed, 3898 s
   SIGNOFF FAIL lompoc_kc (not signed off): 25 passed; failed: slack, clocks; open: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks check failed only on its pending row, which had nothing left under it.

.. list-table::
   :header-rows: 1

   * - item
     - base-16
     - base-17
   * - setup, func, SS / TT / FF
     - +3.1 / +167.7 / +250.1 ps
     - +2.7 / +200.4 / +248.7 ps
   * - hold, func, SS / TT / FF
     - +2.9 / +5.6 / +0.5 ps
     - -6.7 / -2.4 / -8.8 ps (7, 3 and 65 endpoints)
   * - setup, shift, SS
     - +1556.9 ps
     - +1551.3 ps
   * - port registers from the mean, SS
     - 59.4 ps (2 over 50 ps)
     - 29.0 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 38.8 ps
     - 57.4 ps (``u_front1.skid_q[104]``)
   * - data slew over 320 ps, SS
     - 32 pins, up to 484 ps
     - 1 pin, 323.5 ps
   * - core_clk window, SS (project check)
     - -35.1/+90.5 ps
     - -54.9/+55.4 ps
   * - IR drop, VDD / VSS
     - 2.03% / 1.97% at 70.8 mW
     - 1.85% / 1.93% at 70.2 mW
   * - DRC markers in stock-class rules
     - 33,911
     - 33,786
   * - cells
     - 67,752
     - 67,513

LVS, equivalence, routing, gate-level simulation, the bench, coverage, mutants, crossings, power, exceptions, constrained, sdc and goals pass.

Hold
----

The hold misses are new. At FF, 41 of the 65 are west inputs into the skid registers of engine 0 and 13 into the clause queues, and the rest are scan links between moved read-port groups (``u_port0.g_port[2]`` to ``u_port0.g_port[3]``, up to -8.8 ps). The stage read the SDC once, before its changes to the tree, so its repair counted the input budgets from the reference register that the SDC had chosen on the input's tree. The gate taps moved the mean about 7 ps earlier, and sign-off, which reads the SDC on the final database, counts the inputs from a register nearer the new mean. The scan links lost 11.8 ps from the stage's estimate (+3.0 ps) to the extraction, because both of their groups hang on upper clock nets that were estimated in the stage and then routed.

Fix, in the ECO stage (commit b9218c6): the SDC is read again once the tree has been changed and estimated, before the repair, as the tree stage already does after its balance step, and the endpoints under a moved gate get the hold residue step again with a margin of 12 ps. A probe of the stage up to the end of its repair on base-15's extraction found 532 hold endpoints to repair instead of 333, put one delay cell at each of 178 endpoints under moved gates, and ended at +5.3 ps of setup at SS and +3.0 ps of hold at FF on the estimate, as before.

Slew
----

The slew residue step took the data slew from 32 pins to one (323.5 ps on a scan link in a read-port group, 3.5 ps over). The one-register leaf that was removed put ``u_front1.skid_q[104]`` on its parent net 93 um from the driver, and its clock pin reads 57.4 ps at TT, 2.6 ps under sign-off's 60 ps. The register itself still sits beside its loads, far from its gate's branch.

Not run
-------

The fixes above have not been through a routed run. ``--record`` was not run.
