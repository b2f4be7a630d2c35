Base revision: global-route stage stopped on congestion at the west edge
=======================================================================

Run ``base-13`` is ``make signoff`` (twelve threads) of commit a82cc6b, RTL 277758f, with every port buffer at its pin (commit 15b4a12). The stage groups up to the tree were built in the session before, and this session's ``make signoff`` (flow files equal to those of d97c7c3) went on from the global-route stage. That stage stopped after 3 h 16 min, so the run has no routed result.

The tree stage ended at setup +1.1 ps and hold 0.0 ps with 2,249 hold buffers, and four macro clock gates tapped 2.3 to 3.8 ps late (FLW-0915).

Global routing had no overflow (M2 58.0%, M4 55.7%, M5 37.4%, M6 50.4%, M7 13.3%). The slew repair found 187 violations and added 314 buffers. Setup went from -59.7 ps (989 endpoints, TNS -7.0 ns) to +15.0 ps with one endpoint left under the 15 ps margin, a header-slot gate enable::

   final |       0 |     196 |       17 |      0 |    10 |    +0.0% |   14.954 |     -872.9 |        0.0 |      1 | u_lock_table.g_engine\[1\].u_queue.g_header\[5\].u_ga

Hold read 3,861 endpoints from -68.9 ps. For about 900 iterations the repair's worst endpoint stayed at -39.95 ps (a scan link from engine 1's read-port register ``port_q[1]`` into engine 0's ``port_q[126]``, +19.9 ps on the tree's placement estimate) and its TNS did not move, then both fell::

   [INFO FLW-0940] hold repair round 1: worst hold -68.9 -> -19.3 ps
   [INFO FLW-0940] hold repair round 2: worst hold -19.3 -> 4.0 ps

The incremental route after the repair then ran for about 1 h 30 min and stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its report lists 42 gcells with horizontal overflow, 33 of one track and 9 of two, all at x = 5 to 10 um and y = 21 to 39 um, in the west pin group. The nets through them are west inputs, scan ports, hold buffers and the header-slot gates' clocks. This is the same cause as in run reduced-09: since commit 15b4a12 the port buffers stand at their pins, and the west inputs' hold buffers gather beside them. Base-12, whose port buffers sat where placement left them, finished the same repair and route.

Fix: every incremental route allows congestion, and the stage fails above 100 gcells over capacity (commits bb3dd5b, 01b8bcb, 682b695 and 6914bb0, runs/reduced-09-global-route.rst). The capacities given to global routing keep half of M2 and 55% of M3 and M4, so one or two tracks over them in a gcell is inside the layers. Run base-14 is a ``make signoff`` at commit 6914bb0; its synthesis, placement and tree were built at 01b8bcb, whose stage groups up to the tree are the same, and its global-route stage was running when this record was written.

Not checked: whether the detailed router clears those gcells; the hold buffers' count on the west inputs.
