First routed pass of the base revision
======================================

Run ``base-05`` took the six-slot RTL (commit 235e760) through the whole flow for the first time: synthesis, floorplan, placement, the project's clock-tree hooks, global and detailed routing and the final stage. Its flow scripts are those of commit c6bc1d7. It is the first pass that the closure work starts from, and it was run to get a routed database, a GDS and a sign-off run, not to close timing.

Synthesis and placement
-----------------------

Six clause slots per engine raised the count from 51,658 to 54,751 cells and the core by one height step::

   [INFO FLW-0903] scan swap: 10331 flops to SDFH, 20 synchronizer first stages kept
   [INFO FLW-0911] cells 7961.3 um2, macros 4494.3 um2, core 239.760 x 120.960 um (56 steps), start 42.95%, strip 6 steps (12.96 um) for 48.10%
   [INFO FLW-0934] scan stitch: 16 chains, 8156 core_clk and 2175 fabric_clk flops

.. list-table::
   :header-rows: 1

   * - figure
     - base-04 (three slots)
     - base-05 (six slots)
   * - placed WNS core_clk, ideal clocks (ps)
     - +75.6
     - +66.6
   * - placed WNS fabric_clk, ideal clocks (ps)
     - +95.1
     - +95.9
   * - global route overflow after placement
     - 0
     - 0
   * - cells, taps aside
     - 52,692
     - 55,922
   * - SLVT share
     - 10.03%
     - 12.86%

.. image:: base-05-placed.png

Clock tree
----------

The tree was built three times on this placement before the pass went on; the first two were stopped, and what they showed shaped the third.

- The macro clock taps work as planned. After the 16 bank gates were split into 32 ``ICGx8DC`` gates and tapped from the built tree, the macro clock pins arrive 46 to 91 ps ahead of the mean register arrival of 395.2 ps (SS, estimated wires). The split was needed: one ``ICGx2`` driving two macro clock pins (52 fF) gave 144 ps of delay and 323 ps of slew.
- Clock-gate enables lose about 150 to 170 ps once the tree is real. A gate's CLK pin is reached before the buffers under it, while the registers that launch its enable sit at the leaves. Before repair, the worst setup endpoints were all in the lock table: descriptor gates -96 ps, a queue's size gate -94 ps, tag gates -59 ps, the search gate -23 ps, and ``window_size_q`` -22 ps, all from ``search_valid_q`` through the search result and the arbiter's grant. The second attempt's setup repair reached +0.2 ps, but took 35 minutes on eight threads. The fix belongs in the RTL (early superset enables on the gates, with the exact condition as load-or-hold at the register), and is in progress.
- The flow gave ``scan_en`` one fabric cycle into the fabric domain, counted from the mean core arrival. The scan-enable tree from the west edge to the response FIFO's 2,000 flops then missed it by 134 ps on 167 endpoints and held up the repair. ``scan_en`` changes only between shift cycles, so the flow now gives it one shift period (commit 7fa89d3). Sign-off's modes hold it constant.
- Hold repair with a 10 ps margin stalled: after about 4,500 buffers the total stopped improving at -7.8 ns while buffers kept being added (7,300 when it was stopped). The misses are scan links between flip-flops on different branches and input ports into gated registers (clause headers, bundle and skid registers, response FIFO words), whose clock comes later than the mean arrival that the input delays count from. With the SDC's 8 ps hold uncertainty as the only margin, the third attempt fixed 3,862 endpoints with 4,645 buffers (2.5% of area) and ended at -0.1 ps.

The third attempt, which this pass keeps, skipped setup repair after the tree (``CTS_SETUP_ITERATIONS`` = 0) and after global routing (``SKIP_INCREMENTAL_REPAIR`` = 1), so that routing could start in this session. After the tree and hold repair::

   worst slack max -96.2
   worst slack min -0.1
   tns max -1072.9

Routing
-------

Global routing ended with no overflow (30.8% of the M2 to M7 resources, M2 the fullest at 42.2%, 826,568 um of wire, 6 min 27 s). With global-route parasitics, at SS for setup and FF for hold::

   worst slack max -137.1
   worst slack min -37.2
   tns max -13393.6

The worst setup endpoints are the same clock-gate enables (descriptor gates -137 ps, a queue's size gate -137 ps, tag gates -113 ps, the front end's skid gate -102 ps); the fabric clock meets setup by 12.4 ps (``rready_q``). At the macros, inputs keep 161 ps of setup slack and the paths from the read data 651 ps, so the early clock costs nothing there; hold at the write-data inputs of ``u_copy1`` bank 2 is 20 ps short at FF. The other hold misses are scan links into the read-port registers (-30 ps) and the response FIFO (-7 ps), which the routed wires made shorter than the placement estimate.

Detailed routing did not finish in the session, so the final stage, the GDS and the sign-off run are not part of this record. Its progress on eight threads (22 GB)::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 31235 violations.      (about 52 minutes)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 80% with 16448 violations.       (about 60 minutes more)

The markers of the router were not read, since its report is written only at the end. The next routed run should read them at the first iteration's end, and cut the router's work where they cluster (pin access at the scan flip-flops and the macro pins is the first suspect), rather than wait.

What follows
------------

- The lock table's gate enables move early in the RTL, and setup repair after the tree comes back.
- Registers on port paths behind clock gates need their clock nearer the mean arrival, both for hold and for sign-off's clock check.
