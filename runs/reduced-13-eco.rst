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

Not run
-------

The views and the checks (start utilization, SLVT share, floorplan and clock checks, the scan shift and four-state simulations, and sign-off with equivalence to the base netlist and the [frozen] logic check) were started after the pin check, and their results were not in when this record was written.
