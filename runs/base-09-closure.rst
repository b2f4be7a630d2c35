Base revision on the changed RTL: clock tree and global route
=============================================================

Run ``base-09`` took the RTL of commit ce04f69 (the window sizes no longer load on a header's arrival, runs/rtl-size-load.rst) from synthesis through placement, the clock tree and global routing, with the flow of that commit: the frozen outline, macro rows 13 steps below the north edge, one site of padding, density 0.50, buffered macro clock taps, split leaf nets, hold repair repeated while it gains, and repair on global-route parasitics with slew first and a 15 ps setup margin.

.. image:: base-09-placed.png

Placement
---------

::

   [INFO FLW-0911] cells 8179.9 um2, macros 4494.3 um2, core 242.352 x 120.960 um (56 steps), start 43.23%, strip 6 steps (12.96 um) for 48.42%
   [INFO FLW-0934] scan stitch: 16 chains, 8156 core_clk and 2175 fabric_clk flops, 32 port buffers, chain ends at most 128.1 um from their pins

With ideal clocks at SS the placed design meets by 57.3 ps on ``core_clk`` (base-08d, the same flow on the frozen RTL: +10.3 ps). The eleven-gate paths from ``seqN_clause_data`` to ``window_size_q`` are gone. Global-route wiring per region is that of base-08d within a point (band M2 55.0%, M3 47.3%, M4 46.0%).

Clock tree
----------

The leaf split added 118 buffers. Setup before repair had only 9 failing endpoints (base-08: 282, base-07: 1,127), all clock-gate enables fed from the west ports, worst -73.0 ps at ``u_lock_table.g_engine[1].u_queue.g_header[3].u_gate.u_icg/ENA``; repair took them to +0.7 ps. Hold repair found 2,568 endpoints at -70.5 ps and cleared them in one round with 2,781 buffers::

   [INFO FLW-0940] hold repair round 1: worst hold -70.5 -> 0.0 ps
   worst slack max 0.7
   worst slack min 0.0
   tns max 0.0

``make check-clocks`` on the tree stage's database (placement estimate) fails the specification's window, while the port registers stay inside sign-off's 50 ps::

   SUMMARY core_clk WC mean 433.2 low -41.6 high +53.1 port 45.3 slew 39.9 buffers 1455
   FAIL clock_arrivals: core_clk at WC spreads -41.6/+53.1 ps, beyond +-40 ps
   SUMMARY core_clk BC mean 248.7 low -22.0 high +28.2 port 21.3 slew 29.6 buffers 1455
   SUMMARY fabric_clk WC mean 301.2 low -40.3 high +11.8 port 40.3 slew 37.6 buffers 424
   FAIL clock_arrivals: fabric_clk at WC spreads -40.3/+11.8 ps, beyond +-40 ps

The late end is the lock table's entry tag gates (+43 to +45 ps) and one read-port group of engine 0 (+47 ps); the early end the other engine's first read port and two slot groups (-35 ps). The clock-pin slew, 79.4 ps at SS on base-08a's tree before the leaf split, is 39.9 ps.

Global route
------------

Global routing ended with no overflow (M2 58.0%, M3 53.7%, M4 55.2%, M5 37.8%, M6 50.0%, M7 13.3% of their resources). On global-route parasitics the placement's slew repair found 79 nets and buffered them (125 buffers), and setup read -91.6 ps on 1,002 endpoints within the 15 ps margin::

   0*  WNS -91.571  u_lock_table.g_engine[0].u_queue.g_header[1].u_gate.u_icg/ENA
   7*  WNS -54.522  u_front1.u_skid_gate.u_icg/ENA

The worst paths run from the west ports to the enables of the header slots' and the skid register's clock gates. A gate's clock pin arrives up to about 170 ps before the mean register arrival, because the tree builder puts two or three buffer levels behind every gate, while the input delay of 450 ps counts from the mean. Those paths therefore have about 330 ps from the pin to the gate's enable, less its 53 ps setup time.

The repair on global-route parasitics took setup from -91.6 ps to +15.1 ps, its margin (14 buffers, 119 resized, 1 clone), and hold from -55.8 ps on 966 endpoints to 0.0 ps in one round with 919 buffers. The worst hold paths at the start were the macros' read data into the read-port registers of engine 0's second port, the latest group of the tree (+47 ps), and scan links in the front end. After detailed placement and the incremental global route, the stage reports::

   [INFO FLW-0940] hold repair round 1: worst hold -55.8 -> 0.0 ps
   worst slack max 5.2
   worst slack min -9.7
   tns max 0.0

The stage took 48 minutes (base-07: 63). Detailed routing of base-09 started from this database with the router running to its own end.

Detailed routing
----------------

The router's first pass took 39 minutes on eight threads (25 GB at its peak) and left 24,230 markers, against 32,833 in base-07's first pass (48 minutes)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    227      0    295      0    113      0     31      0
   EOL                  0   1426      0    131      0    130      0     11      0      7      0      2
   Metal Spacing       18    430      0    984      0    421      0    108      0     67      0      9
   Recheck             15   2956      0   2198      0   1220      0    538      0    168      0     45
   Short                0   1493     37    250     10    274     26    283     19    284      5      5
   eolKeepOut           0   8898      0    482      0    491      0     87      0     30      0      6

M2 end-of-line keep-outs fell from 11,694 to 8,898 and M2 shorts from 3,155 to 1,493, while more wire went up: 145 mm on M5, 137 mm on M6 and 40 mm on M7 of 807 mm in all. At 30 to 90% of the pass the count ran 29 to 35% below base-07's. Where the markers lie is not read yet: the router writes its marker report only every fifth pass.

Clock-gate clones for the port-fed enables, not adopted
-------------------------------------------------------

To give the enables from the west ports more of the cycle, the 20 core_clk gates whose enable has a path from a west port (found by ``get_fanin -startpoints_only`` from each ENA pin: the front ends' bundle and skid gates, the twelve header gates, the packet and search gates) were replaced on base-09's tree by 106 clones of at most 16 registers each, driven directly and tapped from the tree through BUFx4 buffers. Each gate's clock pin then came at most 48.9 ps before its registers, against 91 to 133 ps. But each enable net now reached 5 to 7 clones spread over their registers (28 to 33 fF), so before repair the worst setup fell from -48.5 to -147.2 ps and 11 of the 20 enable slacks got worse, and the clones that could not be sized to a compact cluster raised the worst clock-pin slew from 39.9 to 88.2 ps. A trial that also capped each cluster at 30 um met the slew but its taps did not settle. The step is kept out of the flow; the enables are closed by the repair on global-route parasitics (+5.2 ps above).

The second pass took 52 minutes (28 GB at its peak) and left 3,290 markers, against 6,744 after base-07's second pass (65 minutes)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     81      0     76      0     19      0      8
   EOL                  0    309      0     16      0     26      0      4      0      1      0
   Metal Spacing        3     54      0    312      0     46      0     12      0      2      0
   Recheck             10    221      0    159      0     17      0      0      0      0      0
   Short                0    115      1     44      0     13      0      1      0      0      0
   eolKeepOut           0   1533      0     92      0     94      0     18      0      3      0

The router went on with its later passes. Its third pass had reached 80% with 2,351 markers (``Completing 80% with 2351 violations``) when this record was written; the session's end stops them, so the next session routes again from this run's global-route database or from a new ``make signoff``.
