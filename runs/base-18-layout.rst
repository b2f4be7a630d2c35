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

The detailed route started at 09:19 on eight threads.
