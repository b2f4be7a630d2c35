Base revision: delay cells for hold repair, global route without congestion
===========================================================================

Run ``base-15`` is ``make signoff`` (twelve threads) of commit 2e61161, RTL 277758f. Synthesis and placement were kept from run base-14, whose stage groups up to placement are the same, so the run rebuilt the tree, global route and everything after it. The only change against base-14 is that hold repair may use the platform's LVT delay cells.

.. image:: base-15-global-route.png

Cause
-----

Every west input misses hold at the fast corner before repair, even where its capture register sits at the mean arrival (specification, Clock tree). On base-14's tree 345 of the 354 west inputs read below zero, the worst -63.1 ps (``seq1_bundle_data[7]`` into ``u_front1.skid_q[7]``)::

   u_front1.skid_q[7]$_DFF_P_/CLK ... 248.9   (late, capture)
   u_front0.bundle_q[44]$_DFF_P_/CLK ... 206.9   (early, the budgets' reference register)
   clock reconvergence pessimism 0.0
   slack (VIOLATED) -42.0   (at the tree's placement estimate, before the balance step)

With BUFx2, the one buffer that the platform leaves, the repair on base-14's tree inserted 2,292 buffers, 1,245 of them within 15 um of the west edge, and base-13, base-14 and reduced-09 to reduced-11 all overflowed there after the global-route repair. The same repair with the HB cells allowed took HB4xp67 every time (about 30 ps at FF for 0.102 um2, against 12 ps and 0.073 um2 for BUFx2)::

   BUFx2 only:   hold buffers 2292, within 15 um of west 1245, worst setup +2.0 ps, 773 s
   HB allowed:   hold buffers 1411, within 15 um of west 551,  worst setup +2.0 ps, 535 s

Both are probes on base-14's tree database after its setup repair. Commit 2e61161 allows the LVT HB cells for the calls of hold repair only and bars them again afterwards.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base-14 (BUFx2)
     - base-15 (HB cells)
   * - tree stage: setup, hold
     - +2.0 ps, 0.0 ps
     - +2.0 ps, 0.0 ps
   * - hold cells after the tree (within 15 um of west)
     - 2,249 (1,198)
     - 1,410 (544)
   * - cells after the tree
     - 63,603
     - 62,764
   * - global route, first: overflow
     - 0
     - 0
   * - setup at the start of repair
     - -59.7 ps
     - -143.3 ps
   * - setup after the stage
     - stopped in the stage
     - +15.1 ps
   * - hold after the stage
     - stopped in the stage
     - -24.0 ps (one endpoint)
   * - gcells over capacity after each repair round
     - 74 after the first
     - 0, 0
   * - hold cells after the stage (within 15 um of west)
     - n/a
     - 5,241 (768)
   * - cells after the stage
     - n/a
     - 67,022
   * - stage time
     - killed at the end of its session
     - 2 h 46 min

The tool's lines::

   [INFO FLW-0940] hold repair round 1: worst hold -65.0 -> 0.0 ps        (tree)
   [INFO RSZ-0032] Inserted 1410 hold buffers.
   [INFO FLW-0948] incremental global route: 0 gcells left over capacity (no congestion report written)
   worst slack max 15.1
   worst slack min -24.0

The setup repair started from -143.3 ps on the header-slot gate enable of engine 1 (``g_header[3].u_gate.u_icg/ENA``, +5.4 ps on the tree's estimate), against -59.7 ps on the same endpoint in base-14. The path is ``seq1_clause_data[1]`` through its port buffer and four gates into the gate, whose clock pin lies 136 ps before the register mean. Why it reads 84 ps worse on this global route was not traced, and the repair took it to the margin.

Hold at the stage start read -103.3 ps on 3,840 endpoints (base-13: -68.9 ps on 3,861). Both repair rounds then stopped at one scan link, ``u_port0.g_port[1].port_q[81]`` SI, -24.0 ps::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0940] hold repair round 2: worst hold -24.0 -> -24.0 ps

A probe with the resizer's hold debug output on reduced-12's database showed the same behaviour: a buffer is inserted for the endpoint (``u_port0.g_port[0].port_q[74]`` SI, -13.6 ps), the endpoint's slack is unchanged afterwards, and the running count of inserted buffers falls from 109 to 7. In the resizer's source an insertion is taken back when it raises the driver's slew by more than a fifth or lowers a worst setup slack that is already below the margin, and taking it back sets the count to zero. A pass that ends with a smaller count than it started with counts as no progress, and the call ends. Since commit 27e3697 the ECO stage puts HB4xp67 cells straight in front of every endpoint still below its hold margin (up to four, while the endpoint's setup slack is at least 100 ps). The detailed route ran after reduced-12's (both do not fit in memory at once) and ended with no violation and no antenna violation (first passes 26,292, 3,490 and 2,269 violations, base-12: 25,127, 3,340 and 2,288). Its extraction, the ECO stage and sign-off had not run when this record was written.

Not checked: the cause of the worse setup start; whether the west inputs' 768 hold cells leave the detailed router's markers there as low as base-12's.
