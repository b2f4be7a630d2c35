Band above the macros and placement density
===========================================

Runs ``base-08a`` to ``base-08d`` placed the RTL of commit 9ac6792 (synthesized again, 8,089.0 um2 of cells as in base-07) with the macro rows 13 steps below the north edge instead of 10, to test the band height derived in the specification (Band above the macros). They differ in padding, placement density and the placer's routability mode. Each placed database was then routed globally, once with the platform's flat layer adjustment of 0.25 and once with the capacities that the flow now uses (``flow/fastroute.tcl``: M2 0.50, M3 and M4 0.45, M5 to M7 0.25). Run ``base-07``'s placed database was routed the same way for comparison.

.. list-table::
   :header-rows: 1

   * - run
     - padding (sites each side)
     - density
     - routability mode
     - placed WNS core_clk (ps)
   * - base-07 (10 steps)
     - 0
     - 0.45
     - off
     - -9.7
   * - base-08a
     - 1
     - 0.55
     - off
     - not measured
   * - base-08b
     - 0
     - 0.45
     - off
     - not measured
   * - base-08c
     - 1
     - 0.50
     - on
     - +27.6
   * - base-08d
     - 1
     - 0.50
     - off
     - +10.3

The placer's utilization with the padding is 46.1% of the free core (``GPL-0019``). At 0.55 it left the south-east of the core empty, as base-07 did at 0.45 without padding; at 0.50 the cells fill the core (picture below, base-08d).

.. image:: base-08d-placed.png

The crowd above the macros did not spread
-----------------------------------------

Global-route wire length as a share of the tracks, in 2.16 um rows, read from the guides at the flat 0.25. The busiest rows are the same few just above the macro tops in every run::

   rows above the macro tops   M2         M3         M4
   base-07 (10 steps)          63 to 81%  44 to 65%  53 to 60%
   base-08a                    82 to 84%  66 to 68%  53 to 57%
   base-08b                    81 to 84%  65 to 70%  56 to 57%
   base-08c                    80 to 86%  65 to 68%  52 to 57%
   base-08d                    81 to 87%  63 to 70%  54 to 56%

The three extra steps went to the upper part of the band, where the slot and operand registers sit and M4 carries 22 to 30%. The placer keeps the read-port registers, the bank-to-port multiplexers and the crossbar in about 17 um above the row, at its target density, because that is where their wiring is shortest. Neither padding, density nor the placer's routability mode changed this. So the band height derived from the average wiring share does not lower the busiest rows' share by itself. It leaves room that a lower local density in those rows could use, and the south part of the base revision (M2 42%, M3 34%, M4 29% in the place report of base-08d) is no worse for the lost steps.

Global-route capacities
-----------------------

At the flat 0.25, global routing of base-08d saw one overflowing edge. With the flow's capacities it first reported overflow (151 on M2, 125 on M4, 110 on M6) only in the rows above the macros, and with the flow's 30 congestion iterations it ended with none in 4 minutes 20 seconds, having moved wire up to M5 (18% to 32% of its resources), M6 (28% to 44%) and M7 (4% to 11%). The place report of base-08d gives, with these capacities::

   wiring_band M2 54.3% M3 47.4% M4 45.1% M5 31.7% M6 40.4% M7 8.4%
   wiring_row M2 15.1% M3 21.0% M4 12.1% M5 33.9% M6 24.7% M7 15.0%
   wiring_south M2 42.2% M3 34.0% M4 28.6% M5 15.2% M6 25.4% M7 2.1%

An earlier trial with M2 at 0.70, M3 at 0.55 and M4 at 0.60 (capacities taken from the routed share of base-07, which counts differently from global-route guides) overflowed by 8,971 on base-08a and was stopped.

Run ``base-08`` continues from base-08d's placed database through the clock tree, global and detailed routing. Its first routing pass decides whether the padding and the capacities answer the markers; the band's local density is the next lever if they do not.

Not measured: placed timing of base-08a and base-08b (their place reports were stopped during the over-tight global route); detailed routing of any of the four placements.
