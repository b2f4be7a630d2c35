Reduced revision on the 13-step band
====================================

Run ``reduced-03`` placed the stitched netlist of run ``base-09`` (RTL of commit ce04f69, written by ``make scan-netlist`` from base-09's placed database) in the reduced outline, with the flow of commit ce04f69: the macro rows 13 steps below the north edge, one site of padding, placement density 0.50. It answers review finding P1, which asked whether the reduced revision's south part, 45.2 um high under the taller band, can hold its logic and its wiring::

   [INFO FLW-0911] cells 8179.9 um2, macros 4494.3 um2, core 242.352 x 108.000 um (56 steps), start 48.42%, strip 6 steps (12.96 um) for 48.42%
   [INFO FLW-0923] macro tops 29.160 um below the north edge, channels 12.792 um, copies 0.968 um apart, west pins 46.284 to 7.980 um, strip top 1.080 um

.. image:: reduced-03-placed.png

The cells fill the core. Global routing with the flow's capacities (M2 0.50, M3 and M4 0.45) ended with no overflow, and the place report gives, against base-08d's placement of the base revision::

   reduced-03  wiring_band  M2 61.0% M3 51.4% M4 50.3% M5 34.5% M6 41.6% M7 8.3%
   reduced-03  wiring_south M2 51.4% M3 39.9% M4 35.4% M5 20.2% M6 36.5% M7 3.8%
   base-08d    wiring_band  M2 54.3% M3 47.4% M4 45.1% M5 31.7% M6 40.4% M7 8.4%
   base-08d    wiring_south M2 42.2% M3 34.0% M4 28.6% M5 15.2% M6 25.4% M7 2.1%

The reduced south carries more than the base's south but less than either revision's band, so the band, not the south, stays the part that decides routing in both revisions. The band itself is busier in the reduced revision, because the denser core leaves the placer less room to spread the crossbar.

.. list-table::
   :header-rows: 1

   * - figure
     - reduced-03
   * - placed WNS core_clk, ideal clocks, SS (ps)
     - +44.7
   * - placed WNS fabric_clk (ps)
     - +70.5
   * - cells, area
     - 58,872, 8,775.4 um2
   * - global-route overflow
     - 0

The project's checks pass on the placed database against base-09's::

   PASS pin_check: 1677 signal pins (394 west, 962 north, 321 south, 0 east) and 2 supply pins match, die 12.960 um shorter, ...
   PASS start_utilization: 48.42% (12674.2 um2 of cells and macros in 26174.0 um2 of core), target 48%
   PASS floorplan_check: ..., start 48.42%, 16 macros, 1679 pins, 10331 flops on 16 chains

Not run: the clock tree, routing and sign-off of the reduced revision.
