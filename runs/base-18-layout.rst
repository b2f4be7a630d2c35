Base revision on the mended allocator: layout from synthesis
============================================================

Run ``base-18`` is ``make signoff NUM_CORES=8`` of commit f12b2a7 (lock table of commit 700d7dc) from an empty build, in a checkout of its own. Every stage group was built anew. Synthesis gives 56,768 cells (base-17's netlist: 56,794), and the placement starts at 43.02% in the frozen outline::

   [INFO FLW-0911] cells 8116.4 um2, macros 4494.3 um2, core 242.352 x 120.960 um (56 steps), start 43.02%, strip 6 steps (12.96 um) for 48.18%

.. image:: base-18-placed.png

Tree
----

The stage took 48 min. The gate balance moved 54 gates and added 53 delay buffers (core_clk mean 419.0 ps). Its setup repair started at -105.2 ps on 1,504 endpoints. The worst were the lock bits (``entry_lock_q``) and the descriptor sizes, whose write enables follow the arbiter's grant, and the grant now waits for victim choice. The repair ended at +5.8 ps, and hold went from -73.0 ps to 0.0 ps::

       0* |   0 |   0 |  0 | 0 |  0 | +0.0% | -105.162 | -10895.0 | -54026.8 | 1504 | u_lock_table.entry_lock_q\[97\]$_SDFF_PP0_/D
    final |   0 | 696 | 13 | 0 | 10 | +0.0% |    5.795 |   -859.9 |      0.0 |    0 | u_lock_table.entry_used_q\[6\]$_SDFFE_PP0P_/D
   [INFO FLW-0940] hold repair round 1: worst hold -73.0 -> 0.0 ps

Global route
------------

The stage took 2 h 12 min. Global routing had no overflow (M2 57.4%, M3 53.3%, M4 55.5%, M5 37.4%, M6 49.0%, M7 12.9%). The first setup repair started at -120.7 ps on ``u_front0.ready_q`` (base-15: -143.3 ps on a header gate) and ended at its margin. Hold went from -48.2 ps on 2,622 endpoints to -11.8 ps on one scan link. After the incremental route the second round left::

    final |   0 |  27 |  9 | 0 |  4 | +0.0% |  -7.927 |   -889.6 |     -7.9 |    4 | u_lock_table.g_engine\[1\].u_queue.g_header\[5\].u_gate.u_icg/ENA
   [INFO FLW-0940] hold repair round 1: worst hold -15.1 -> -11.8 ps
   [INFO FLW-0940] hold repair round 2: worst hold -11.8 -> -11.8 ps
   [INFO FLW-0948] incremental global route: 1 gcells left over capacity (.../congestion.rpt)
   worst slack max -8.4
   worst slack min -11.8

The setup miss is the header-slot gate enable of engine 1, fed from the west clause inputs, whose setup base-12 left as an open timing risk and where base-15's repair started (runs/rtl-gate-enables.rst, runs/base-15-global-route.rst). The hold miss is a scan link between read-port groups (``u_port0.g_port[2].port_q[100]`` SI), where the repair's insertion is taken back (runs/base-15-global-route.rst); the ECO stage's residue step puts delay cells straight in front of such endpoints. The one gcell over capacity lies at x = 182 um, y = 50 um, beside engine 1's bank 3, on read data and the refill data clock, and is left to the detailed router. The database holds 66,854 cells.

Detailed route
--------------

The route took 1 h 47 min on eight threads, at a peak of 28.3 GB, and ended with no marker::

   [INFO DRT-0199]   Number of violations = 25002.
   [INFO DRT-0199]   Number of violations = 3233.
   [INFO DRT-0199]   Number of violations = 2100.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:46:42[h:]min:sec. ... Peak memory: 28263244KB.

.. image:: base-18-routed.png

(the routed database before the ECO stage, from the flow's report step)

ECO stage
---------

The stage of commit f12b2a7 started from the route's extraction at setup +13.2 ps (WC) and hold -8.3 ps (BC), with 74 slew and one capacitance violation. It moved four clock gates one level up the tree (engine 0's search-header gate, engine 1's packet gate and read-port groups 1 and 2 of engine 0), split 70 clock leaves, read the SDC again, and repaired to setup +10.3 ps and hold +3.0 ps on its estimate, with 472 hold buffers and 8 residue delay cells. It placed 619 cells, removed the wires of all 66,872 signal nets and routed them again in 1 h 35 min at a peak of 29.9 GB, to no marker (25,483 / 3,405 / 2,373 / 68 / 7 / 4 / 4 / 0), with no antenna violation.

Sign-off
--------

``make signoff`` then wrote the views and ran the project's checks and ``signoff run``, in a checkout with no locked limits beside it, so the lock group was not applicable. Figures::

   setup func  +5.4 ps SS, +151.6 ps TT, +215.1 ps FF   (SS: search header of engine 1 into engine 0's)
   hold  func  +3.7 ps SS,   +0.5 ps TT,   -4.4 ps FF   (FF: 4 of 22,149 endpoints, 9.2 ps in all)
   shift       setup +5107 ps SS; hold as in func
   data slew   311.3 ps at SS at worst (limit 320 ps); capacitance 17.86 fF (limit 23.04 fF)
   port-register skew 46.1 ps at SS (limit 50 ps); clock-pin slew 50.8 ps at TT (limit 60 ps)
   IR drop 1.81% VDD, 1.70% VSS; power 69.97 mW (workload activity at TT)
   DRC no marker outside the 17 stock-block rules (32,522 there); LVS, routing, equivalence pass
   cells 56,752 synthesized (sign-off's count), 67,467 final; SLVT 9.40%; start 43.02%
   SIGNOFF FAIL lompoc_kc: failed electrical (only on its stale pending row); open slack, record

The four hold misses at FF are a scan link between read-port groups of engine 1 (``u_port1.g_port[3].port_q[125]`` to ``g_port[2].port_q[125]`` SI, -4.4 ps), a crossbar select of engine 1 (-2.6 ps), a scan link from a header slot of engine 0 into its front end's ready register (-1.6 ps) and one more above -2 ps. The ECO stage had repaired them to its 3 ps margin on the estimate; the new route of every signal net took up to 7.4 ps from them, and 1,018 endpoints ended below +6 ps at FF (a histogram read on sign-off's FF extraction). The electrical group failed only because the row of base-17's slew pin still stood: no pin is over the limit.

The project's clock window failed: core_clk -59.7/+52.6 ps at SS (limit 40 ps) and -38.6/+31.8 ps at FF. The early side is read-port groups 1 and 2 of engine 0, which the ECO stage took one level up the tree and expected at -36.8 and -37.6 ps at worst; they landed at -59.7 and -57.5 ps. The late side is engine 0's header slots (+48 ps as groups), whose gates have no earlier net above them.

What follows
------------

The ECO hold margin became 10 ps (commit f3d1796). A first try at that commit's change also edited flow/flow.mk, which the stage reuse hashes with synthesis, and its stage reuse removed base-18's results from synthesis on before the edit was taken back. The base is laid out again from synthesis as run base-19, with the same inputs as base-18 up to the route; its placement repeated base-18's (start 43.02%, and the same stitched netlist by its hash, which the reduced revision's stage reuse compares).
