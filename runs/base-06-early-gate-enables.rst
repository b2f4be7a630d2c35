Early clock-gate enables through the clock tree (stopped)
=========================================================

Run ``base-06`` took the RTL of commit 9ac6792, in which the lock table's clock gates open on early enables from registered state and the exact write condition selects load or hold at each register, through placement and the clock tree with the flow of commit c6bc1d7. Setup repair after the tree was switched on for this run only (``FLOW_ARGS="CTS_SETUP_ITERATIONS=300"``), to see how far the change takes the tree's setup misses. The session ended during that repair, so the run has no database after the tree.

Synthesis counted 56,601 cells (1,850 more than base-05, for the load-or-hold selects). The flow reported::

   [INFO FLW-0911] cells 8089.0 um2, macros 4494.3 um2, core 242.352 x 120.960 um (56 steps), start 42.92%, strip 6 steps (12.96 um) for 48.08%

.. list-table::
   :header-rows: 1

   * - figure
     - base-05 (RTL 235e760)
     - base-06 (RTL 9ac6792)
   * - placed WNS core_clk, ideal clocks (ps)
     - +66.6
     - +53.9
   * - placed WNS fabric_clk, ideal clocks (ps)
     - +95.9
     - +123.6
   * - global route overflow after placement
     - 0
     - 0
   * - setup WNS after the tree, before repair (ps)
     - -96.2 (47 endpoints)
     - -49.5 (589 endpoints)
   * - setup after 190 repair iterations (ps)
     - +0.2 after 172 (second attempt of base-05)
     - -16.0, TNS -0.20 ns

No clock-gate enable is among the misses any more. Before repair, the worst endpoints after the tree are the data inputs of the gated lock-table registers, which now carry the late condition as a load-or-hold select::

   54 endpoints  -45.5 ps  u_lock_table.g_entry[N].tag_q[N]/D
   68 endpoints  -35.1 ps  u_lock_table.g_engine[N].u_queue.window_size_q[N]/D
  263 endpoints  -31.3 ps  u_lock_table.u_descriptors.g_buffer[N].base_q[N]/D
   77 endpoints  -29.0 ps  u_lock_table.entry_lock_q[N]/D
   63 endpoints  -24.4 ps  u_lock_table.u_descriptors.g_buffer[N].size_q[N]/D

These are ordinary register paths, which the tree does not shorten by 150 ps, so they are half as far off as the enables were, but there are more of them and repair works through them slowly (about 190 iterations in 40 minutes on five threads).

What follows: the select of ``base_q`` and ``size_q`` (a descriptor write) and of ``tag_q`` (an allocation) can be taken from the grant one stage earlier or decoded once and registered; the next run starts from this RTL with setup repair after the tree on.
