Base revision: ECO stage on base-10's final database
====================================================

Run ``base-10e`` is the ECO stage (``make eco``, six threads) on base-10's final database with its 41 clashing nets renamed (variant ``eco``, the copy written before extraction), into variant ``eco2``. It used the stage of commit 931b7c4 up to the repair and legalization. Its routing step still kept the wires of unchanged nets, which the same commit then replaced. The stage read the input's own SPEF for each corner instead of extracting in its session, which had rewritten the wires in the attempt recorded in base-10.

Repair
------

On the input's extraction the stage read the same setup slack as sign-off, and the reset pins' hold into their synchronizers that the flow's SDC had dropped before commit 0d47d00::

   [INFO FLW-0950] eco before WC: setup -10.2 ps (TNS -13.9 ps), hold -35.4 ps (TNS -39.5 ps)
   [INFO FLW-0950] eco before BC: setup 207.7 ps (TNS 0.0 ps), hold -15.7 ps (TNS -485.4 ps)
   [INFO FLW-0951] eco before: 113 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0961] eco: worst setup -10.2 ps, hold -35.4 ps once the estimate is set for changed nets

The last line shows that setting the Steiner estimate for changed nets leaves the extracted parasitics of the other nets in place. After the repair, on those parasitics and the estimates of the changed nets::

   [INFO FLW-0960] eco: 12 clock leaf buffers added
   [INFO RSZ-0038] Inserted 88 buffers in 98 nets.
   [INFO RSZ-0032] Inserted 424 hold buffers.
   [INFO FLW-0950] eco repaired WC: setup 9.2 ps (TNS 0.0 ps), hold 4.5 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 233.2 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 8 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 1429 cells placed, 65858 kept in place, wires removed from 1435 nets

.. list-table::
   :header-rows: 1

   * - figure (stage's own parasitics)
     - before
     - after repair
   * - setup, SS
     - -10.2 ps
     - +9.2 ps (margin 5 ps)
   * - hold, SS / FF
     - -35.4 / -15.7 ps
     - +4.5 / +3.0 ps (margin 3 ps)
   * - data slew over 320 ps at SS
     - 113 pins
     - 8 pins, up to 333.7 ps
   * - register clock pins of leaves over 55 ps at SS
     - 6 leaves, up to 75.9 ps
     - split, 12 buffers; new nets on estimates

The first slew repair left 17 pins over the limit, which the hold buffers had loaded. A second call with a 5% margin after the hold repair reported 8 and changed nothing on them, so they are still open.

Clock leaves after routing
--------------------------

Sign-off's clock-pin slew miss in base-10 (66.6 ps at TT) comes from six leaves of the read-port registers. Over all 1,449 buffer-driven leaves, extracted slew at SS is close to the placement estimate that the tree step splits on (median ratio 1.01, 1,401 leaves within 10%, 1,441 within 50%), but these six came out at 2.0 to 2.7 times::

   routed  estimate  sinks  leaf
     75.9      27.9      7  clknet_4_10__leaf_u_port0.g_port[0].port_clk
     72.0      29.9      7  clknet_4_10__leaf_u_port0.g_port[1].port_clk
     65.8      28.7      8  clknet_4_0__leaf_u_port1.g_port[3].port_clk
     62.4      29.2      7  clknet_4_0__leaf_u_port1.g_port[2].port_clk
     62.1      25.7      8  clknet_4_11__leaf_u_port0.g_port[3].port_clk
     58.4      27.9      7  clknet_4_10__leaf_u_port0.g_port[2].port_clk

The first of them spans 29 um of registers in the band above the macros, and its routed wire is 92 um long (46 um on M5, 15 um on M6, 14 um on M3, 11 um on M4, 6 um on M2), a detour around the band's congestion that no placement estimate sees. Its slew reads 48.3 ps at the buffer and 75.9 ps at the farthest register. The ECO stage now splits such leaves on the extracted parasitics at 55 ps, into runs of 12 um.

Routing
-------

The router kept the wires of the unchanged nets and routed the 1,435 changed ones. Each pass still worked over the whole core, at the pace of a whole route (base-10: 40 and 46 minutes for its first two passes, on eight threads)::

   [INFO DRT-0199]   Number of violations = 4145.
   [INFO DRT-0267] cpu time = 04:18:47, elapsed time = 00:45:19, memory = 27754.97 (MB), peak = 29577.93 (MB)
   [INFO DRT-0199]   Number of violations = 1044.
   [INFO DRT-0267] cpu time = 04:15:15, elapsed time = 00:44:35, memory = 28275.44 (MB), peak = 30156.36 (MB)
   [ERROR DRT-1231] Pin u_lock_table.g_engine\[0\].u_queue.g_header\[2\].header_q\[64\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_swizzle1.g_slot\[4\].slot_q\[15\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 270 DRT-1231

The third pass stopped after 95 minutes in all, on scan pins of two flops that the repair had not touched. Since routing only the changed nets saves no time here and fails on the kept wires, the stage now removes every signal wire and routes again from the guides, which the incremental global route updates for the changed nets. That version has not been run.

Not done
--------

- The routed result, its views and sign-off on it; the 8 slew pins that the repair left.
- The time: with the ECO stage routing the whole core again, ``make signoff`` takes about two and a half hours more than base-10's five, which is longer than a working session. Closing the misses before the first detailed route (margins at global route) would let the stage find nothing to do, and it then keeps the wires and skips the router.
