Reduced revision: ECO stage on reduced-12's route
=================================================

Run ``reduced-13`` is the ECO stage (``make eco-final REVISION=reduced``, twelve threads) on the routed database of run reduced-12, in the same checkout, moved to commit 1484f28. Only the ECO stage's script changed since reduced-12 (the hold residue step of commit 27e3697). Reduced-12's build has no stage stamps, because its stages were run by their make targets, so ``make signoff REVISION=reduced`` there would start again from synthesis. The views and checks were therefore run by their targets too, with the base's final database of run base-16 as the reference of the pin check.

Only one detailed route fits in memory. The stage's repair ran beside base-16's, and its route was held (SIGSTOP) from 09:04 until base-16's ECO stage had written its layout at 11:32.

Routed input
------------

::

   [INFO FLW-0950] eco before WC: setup -5.9 ps (TNS -56.4 ps), hold -6.0 ps (TNS -29.5 ps)
   [INFO FLW-0950] eco before BC: setup 207.8 ps (TNS 0.0 ps), hold -23.0 ps (TNS -169.1 ps)
   [INFO FLW-0951] eco before: 19 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0947] eco extracted: core_clk at the slow corner -43.7/+47.6 ps around its mean
   [INFO FLW-0943] eco: core_clk mean 444.0 ps at the slow corner, 26 leaves late and 39 early beyond 35 ps

The latest registers are operand registers of engine 0 (+47.6 ps) and a swizzle slot (+46.8 ps), much nearer the mean than base-15's read-port registers (+118.1 ps).

ECO repair
----------

The stage added 75 clock leaf buffers, buffered 16 slew nets, sized 7 cells for setup and added 163 hold buffers. The residue step found nothing below the margin::

   [INFO FLW-0947] eco estimated: core_clk at the slow corner -38.2/+54.2 ps around its mean
   [INFO FLW-0940] hold repair round 1: worst hold -23.0 -> 3.0 ps
   [INFO FLW-0905] eco: hold residue at 0 endpoints, 0 delay cells, 0 still below the margin
   [INFO FLW-0950] eco repaired WC: setup 6.2 ps (TNS 0.0 ps), hold 4.3 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 207.8 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 0 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 263 cells placed, 65640 kept in place, 255 nets changed

After the splits the late side read +54.2 ps on the estimate, against +47.6 ps on the extraction before them. The two figures rest on different parasitics, and the final extraction decides.

Route
-----

The stage removed the wires of 66,052 nets. Its first router pass left 26,166 markers. During the second pass, beside base-16's sign-off, the machine ran out of memory and the kernel ended the router, which had been given the higher OOM score so that the sign-off would survive::

   Out of memory: Killed process 5332 (openroad.bin) total-vm:32268756kB, anon-rss:31016372kB

The stage was started again at 12:47 from the same inputs and reached the same first pass. Its router then ran to the end on twelve threads in 2 h 15 min (peak 30.0 GB), with no antenna violation::

   [INFO DRT-0199]   Number of violations = 26166.
   [INFO DRT-0199]   Number of violations = 3664.
   [INFO DRT-0199]   Number of violations = 2569.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0963] eco: 0 antenna repair rounds
   [INFO FLW-0954] eco after: 0 router markers

The flow's final report read 2.11% of drop on VDD and 2.33% on VSS at 73.7 mW, at its own corner.

Pin check on the final layouts
------------------------------

``make pin-check REVISION=reduced`` compared the reduced revision's final layout with base-16's::

   PASS pin_check: 1677 signal pins (394 west, 962 north, 321 south, 0 east) and 2 supply pins match, die 12.960 um shorter, .../lompoc_kc_reduced/eco/6_final.odb against .../lompoc_kc/eco/6_final.odb

Views and checks
----------------

The views were written from the final database, and the checks were run on it by their make targets::

   PASS start_utilization: 48.27% (12632.9 um2 of cells and macros in 26174.0 um2 of core), target 48%
   PASS slvt_share: 10.57% (6968 of 65903 cells), limit 28.0%
   PASS floorplan_check: .../lompoc_kc_reduced/eco/6_final.odb, start 48.27%, 16 macros, 1679 pins, 10331 flops on 16 chains
   SUMMARY core_clk WC mean 446.4 low -37.3 high +55.4 port 55.4 slew 52.2 buffers 1574
   FAIL clock_arrivals: core_clk at WC spreads -37.3/+55.4 ps, beyond +-40 ps
   SUMMARY core_clk BC mean 263.5 low -33.0 high +39.6 port 39.6 slew 43.5 buffers 1574
   PASS scan_shift: 16 chains, core_clk 12 (lengths 679 x4, 680 x8), fabric_clk 4 (lengths 543, 544 x3), 780 shift cycles, .../lompoc_kc_reduced.v, 223 s

The four-state simulation passed. The clock window misses at SS by 15.4 ps, less than base-16's 50.5 ps, and a port register lies 55.4 ps after the mean there, beyond the 50 ps that sign-off allows, so its clocks check can be expected to fail as the base's did.

Sign-off
--------

The first sign-off run on ``signoff/lompoc_kc_reduced.toml`` was stopped with the session. It was started again on the same build (``make signoff-run REVISION=reduced``, four jobs) and ended in 67 minutes::

   FAIL  electrical   7 of 13 items passed, 1178 s
   PASS  slack        36 of 36 items passed, 1180 s
   PASS  drc          3 of 3 items passed, 3406 s
   FAIL  clocks       15 of 16 items passed, 4015 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lompoc_kc_reduced (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, func
     - +0.6 ps
     - +149.0 ps
     - +212.1 ps
   * - hold, func
     - +1.8 ps
     - +5.6 ps
     - +0.5 ps
   * - setup, shift
     - +1528.7 ps
     - +1651.7 ps
     - +1719.8 ps
   * - hold, shift
     - +1.8 ps
     - +5.6 ps
     - +0.5 ps
   * - port registers from the mean, core_clk
     - 51.8 ps (11 of 2,503 over 50 ps)
     - 42.4 ps
     - 37.1 ps

The other figures: data slew 312.8 ps at worst (limit 320 ps), clock-pin slew 45.5 ps at TT, DRC pass with 31,185 markers in stock-class rules, LVS pass, IR drop 2.17% on VDD and 2.23% on VSS at 69.0 mW (workload, TT), routing pass with no open, short or rule violation, 65,903 cells, and equivalence, frozen logic, gate-level simulation, bench, coverage and mutants pass.

Two layout items fail:

- clocks: the port registers of one operand gate (``u_operand0.g_operand[5]``) lie up to 51.8 ps after the mean at SS (limit 50 ps). The ECO stage of this run split and delayed leaves but moved no clock gate. Since commit 5c71bb9 it also takes a clock gate whose group is late one level up the tree, which is meant for such a group.
- electrical: one net (``_59100_/Y``) carries 23.52 fF at SS against its driver's 23.04 fF. The ECO stage repaired capacitance on the input's extraction with no margin, and every net is routed again. Its capacitance repair now keeps the same 5% margin as its slew repair.

The record item fails because runs/signoff.csv has no row for this configuration, which is written only by a run with ``--record`` once the other items pass.

Not run
-------

The ECO stage has not been run again with the gate taps and the capacitance margin.
