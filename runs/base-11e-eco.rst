Base revision: ECO stage on base-11's final database
===================================================

Run ``base-11e`` is the ECO stage of commit a51558f (``make eco``, twelve threads) on the final database of run base-11, which had no clashing net names, so it ran on that database and its own SPEF as they were. It is the first run of the stage that removes every signal wire and routes again from the guides. It was killed by the kernel for memory in the router's fourth pass, when the router of run base-12 started beside it, and is not finished.

Repair
------

On base-11's extraction the stage read what the record of base-11 gives::

   [INFO FLW-0950] eco before WC: setup -1.8 ps (TNS -1.8 ps), hold -10.3 ps (TNS -467.2 ps)
   [INFO FLW-0950] eco before BC: setup 231.4 ps (TNS 0.0 ps), hold -30.1 ps (TNS -18504.4 ps)
   [INFO FLW-0951] eco before: 106 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0959] eco: clock leaf clknet_4_10__leaf_u_port0.g_port\[1\].port_clk at 81.4 ps split with 2 buffers
   [INFO FLW-0960] eco: 19 clock leaf buffers added

Ten leaves over 55 ps at SS were split, nine of them read-port leaves in the band and one leaf of the ungated registers at 65.2 ps. The hold misses at FF (2,545 endpoints) are the west inputs into the clause queues, timed against a reference register chosen before the balance step, which commit 793def4 moved after it.

The first run of the stage, on commit 4713711, left 9 pins between 320.6 and 328.2 ps after both calls of ``repair_design``. They lie on two nets, each driven by a read-port register (an SDFHx2 into 41.8 fF, of which 38.5 fF is routed wire, and an SDFHx1 into 25.2 fF). ``repair_design`` sizes and buffers on its own Steiner estimate of the wire, which reads these nets as fast enough, so it did nothing to them. On base-11's database with its SPEF, giving the drivers of the violating nets the next stronger cell of the same function took the count from 106 to 33 in one round and to 25 in the next, and the rest had no stronger cell. The stage now does that after ``repair_design`` (commit a51558f), and it was stopped and started again on that commit. The second start read::

   [INFO RSZ-0038] Inserted 78 buffers in 91 nets.
   [INFO RSZ-0032] Inserted 539 hold buffers.
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO FLW-0965] eco: 2 slew drivers upsized
   [INFO FLW-0950] eco repaired WC: setup 5.1 ps (TNS 0.0 ps), hold 4.3 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 227.0 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 0 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 2249 cells placed, 67196 kept in place, 2249 nets changed
   [INFO FLW-0953] eco: wires removed from 65585 nets

.. list-table::
   :header-rows: 1

   * - figure (stage's own parasitics)
     - before
     - after repair
   * - setup, SS
     - -1.8 ps
     - +5.1 ps (margin 5 ps)
   * - hold, SS / FF
     - -10.3 / -30.1 ps
     - +4.3 / +3.0 ps (margin 3 ps)
   * - data slew over 320 ps at SS
     - 106 pins
     - none
   * - leaves over 55 ps at SS
     - 10, up to 81.4 ps
     - split with 19 buffers

Routing
-------

With every signal wire removed, the router ran as a whole route does, on twelve threads::

   [INFO DRT-0199]   Number of violations = 27927.
   [INFO DRT-0267] cpu time = 04:52:28, elapsed time = 00:29:02, memory = 27123.52 (MB), peak = 29702.03 (MB)
   [INFO DRT-0199]   Number of violations = 4780.
   [INFO DRT-0267] cpu time = 06:39:39, elapsed time = 00:41:29, memory = 28921.68 (MB), peak = 32862.18 (MB)
   [INFO DRT-0199]   Number of violations = 3588.
   [INFO DRT-0267] cpu time = 04:46:27, elapsed time = 00:28:13, memory = 27776.96 (MB), peak = 32862.18 (MB)
   [INFO DRT-0199]   Number of violations = 591.
   [INFO DRT-0267] cpu time = 01:47:31, elapsed time = 00:11:29, memory = 27716.73 (MB), peak = 32862.18 (MB)
   Killed

Base-11's own route fell faster (25,495, 3,571, 2,358, 83) on eight threads. The kill came from running two routers at once: this one peaked at 32.9 GB, base-12's took 26 GB within its first 17 minutes, and the machine has 47 GB. Only one detailed route may run at a time here, and the memory scores of experimental runs are now set so that they, not the make signoff run, are stopped first.

Not done
--------

- The end of the route, extraction, views and sign-off on this database. Run base-12 carries the same stage on the whole flow, so this run was not started a third time.
- Whether the routed result keeps the repair: the 19 leaf buffers and the new hold buffers are timed here on placement estimates.
