Reduced revision on the mended allocator: placement, tree and global route
==========================================================================

Run ``reduced-18`` is ``make stage-reuse``, ``place``, ``cts`` and ``grt`` with ``REVISION=reduced`` on six threads, in the checkout of run base-18 (commit f12b2a7, lock table of 700d7dc). It starts from the scan netlist of base-18's placed database, written by ``make scan-netlist`` as soon as that placement ended, and ran beside base-18's tree and global-route stages. Its detailed route waits for base-18's, since only one route fits in memory. Placement, 47 minutes from the start of placement to the end of the tree::

   [INFO FLW-0911] cells 8116.4 um2, macros 4494.3 um2, core 242.352 x 108.000 um (56 steps), start 48.18%, strip 6 steps (12.96 um) for 48.18%
   [INFO FLW-0942] scan chains of the base netlist kept, list from .../build/base/out/lompoc_kc.scan_chains.txt

.. image:: reduced-18-placed.png

Tree
----

The gate balance moved 31 gates and added 18 delay buffers (core_clk mean 431.0 ps). The tree's setup repair ended at -16.4 ps on 41 endpoints, led by engine 1's search register (``search_header_q``), which the global-route stage then repaired. Hold went from -63.3 ps to 0.0 ps in one round::

   final |  1 |  416 |  6 | 0 | 1 | +0.0% | -16.377 | -895.7 | -231.5 | 41 | u_lock_table.g_engine\[1\].u_queue.search_header_q\[19\]$_DFFE_PP_/D
   [INFO FLW-0940] hold repair round 1: worst hold -63.3 -> 0.0 ps

Global route
------------

The stage took 1 h 45 min. Global routing had no overflow (M2 65.2%, M3 55.0%, M4 60.4%, M5 31.4%, M6 54.9%, M7 8.9%). The first setup repair started at -85.7 ps on 1,511 endpoints, led by engine 1's window size registers, and ended at its 15 ps margin (+15.2 ps); hold went from -55.9 ps on 2,440 endpoints to -2.3 ps. The second round, after the incremental route, left::

   final |  0 |  118 |  6 | 0 | 5 | +0.0% |  9.578 | -890.8 |  0.0 |  2 | u_lock_table.g_engine\[0\].u_queue.search_header_q\[36\]$_DFFE_PP_/D
   [INFO FLW-0940] hold repair round 1: worst hold -13.6 -> -1.5 ps
   [INFO FLW-0940] hold repair round 2: worst hold -1.5 -> -1.5 ps
   [INFO FLW-0948] incremental global route: 0 gcells left over capacity (no congestion report written)
   worst slack max -2.5
   worst slack min -1.5

With the hold repair now called again until the margin in force (4 ps at this stage), the second call gained nothing on the one scan link left (``u_operand0.g_operand[5].operand_q[30]`` SI), so the loop ended by its gain rule. The ECO stage puts delay cells straight in front of such endpoints. The database holds 66,116 cells.

Not run in this session: the detailed route, the ECO stage, the views and sign-off.
