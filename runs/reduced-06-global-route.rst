Reduced revision: global route with the budgets read after the balance step
============================================================================

Run ``reduced-06`` took reduced-04's placed database (the stitched netlist of base-09) through the tree and global routing with the SDC read a second time after the balance step (commit 793def4), on four threads. Its aim was the cause found in reduced-04: the input budgets counted from a register whose clock the balance step had made 105 ps later.

Clock tree
----------

The tree stage matched reduced-05, which had read the SDC at the same point::

   [INFO FLW-0952] clock leaf split added 132 buffers
   [INFO FLW-0976] clock gate balance moved 53 gates and added 39 delay buffers, core_clk mean 414.9 ps
   [INFO RSZ-0032] Inserted 3499 hold buffers.
   [INFO FLW-0940] hold repair round 1: worst hold -61.2 -> 0.0 ps
   worst slack max 0.6
   worst slack min -0.2

Global route
------------

With a quarter of M5 to M7 kept back, as in the base, global routing failed again with overflow in the band above the macros, where M7 was hardly used::

   M4              407707        272903           66.94%             1 /  0 / 17
   M5              612483        295557           48.26%             0 /  1 /  4
   M6              437942        241691           55.19%             1 /  0 /  8
   M7              466527         74154           15.89%             0 /  0 /  0
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report placed every overflowing tile between y = 89 and 95 um, near the tops of the macros (the core is 108 um high). A global route of the same tree outside the flow with 0.15 kept back on M5 to M7 ended with no overflow (M4 63.6%, M5 37.1%, M6 54.5%), and 0.25 gave overflow 38 in the same run, so the flow now keeps back 0.15 of those layers in the reduced revision (commit 95e3633). The stage was then run again from the tree's database with that setting.

.. list-table::
   :header-rows: 1

   * - global route
     - reduced-04
     - reduced-06
   * - overflow
     - 0 (27 minutes of overflow iterations)
     - 29 at 0.25 on M5 to M7; 0 at 0.15
   * - setup before the repair (SS)
     - -300.4 ps on 2,140 endpoints
     - -132.0 ps on 1,639 endpoints
   * - repair
     - stopped at -193.5 ps after 550 iterations
     - +12.2 ps (one endpoint short of the 15 ps margin)

With 0.15 the global route ended with no overflow (M2 64.7%, M3 55.2%, M4 60.7%, M5 32.8%, M6 56.0%, M7 8.7%). The setup repair on its parasitics converged where reduced-04's had stalled::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -132.024 |   -10124.7 |  -104133.0 |   1639 | u_lock_table.g_engine\[1\].u_queue.search_valid_q$_SDFFE_PP0P_/D
   final |       0 |     541 |       66 |      3 |    36 |    +0.1% |   12.204 |     -884.8 |        0.0 |      1 | u_lock_table.g_engine\[1\].u_queue.u_search_gate.u_icg/ENA
   [INFO RSZ-0046] Found 1785 endpoints with hold violations.

The hold repair then started at -76.0 ps and was stopped before the stage's end to free the machine, so the stage's end figures and its database were not reached.

Not run in this record: the detailed route of the reduced revision, its window check and its sign-off.
