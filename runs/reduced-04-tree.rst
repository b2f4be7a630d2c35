Reduced revision: clock tree and global route
=============================================

Run ``reduced-04`` continued run reduced-03's placed database (the stitched netlist of base-09, RTL of commit ce04f69) through the clock tree and global routing, with the flow of commit 83e08f0 on four threads. It is the first run of the reduced revision past placement.

Clock tree
----------

The tree stage ended with setup met and hold repaired, at a higher cost than the base (base-09: 2,781 hold buffers)::

   [INFO FLW-0952] clock leaf split added 132 buffers
   [INFO FLW-0976] clock gate balance moved 74 gates and added 39 delay buffers, core_clk mean 416.6 ps
   [INFO FLW-0940] hold repair round 1: worst hold -51.1 -> 0.0 ps
   [INFO RSZ-0032] Inserted 3605 hold buffers.
   worst slack max 0.7
   worst slack min -0.2

``make check-clocks`` on that database (placement estimate) fails the specification's window at both corners, while the fabric clock and the port registers stay inside::

   SUMMARY core_clk WC mean 416.6 low -30.0 high +52.0 port 31.4 slew 41.6 buffers 1492
   FAIL clock_arrivals: core_clk at WC spreads -30.0/+52.0 ps, beyond +-40 ps
   SUMMARY core_clk BC mean 246.5 low -18.1 high +42.1 port 23.2 slew 32.6 buffers 1492
   FAIL clock_arrivals: core_clk at BC spreads -18.1/+42.1 ps, beyond +-40 ps
   SUMMARY fabric_clk WC mean 318.2 low -12.9 high +17.5 port 17.5 slew 31.7 buffers 401

The late end is the 16 refill address gates, at +47 to +51 ps. The balance step had moved them there itself. In its second round it moved thirteen of them, each judged alone, onto the same delay net, which then drove 28 pins over 133 um with 140 ps of slew and 101 ps of wire to the farthest gate::

   28   85.85  140.22   47.65  312.81 ^ delaybuf_9_core_clk/Y (BUFx8_ASAP7_75t_L)
               328.30  101.09  413.90 ^ u_lock_table.u_base_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)

Every gate below that net came later with it. The move estimate (driver arrival plus 0.2 ps/um of wire) ignores the load that a gate adds, which in the base (base-09) did no harm: there the largest pile was 12 gates on a net of 94 um. In the base the step reached -32.8/+24.1 ps.

Global route
------------

Global routing needed 27 minutes of overflow iterations (base-09: 7) and ended with no overflow at higher usage than the base (M2 68.2%, M3 60.7%, M4 65.9%, against 58.0%, 53.7% and 55.2%). On global-route parasitics setup read -300.4 ps on 2,140 endpoints before repair, and the repair stayed at -193.5 ps after 550 iterations, so the stage was stopped after 90 minutes::

      0*  WNS -300.350  u_lock_table.g_engine\[1\].u_queue.g_header\[4\].u_gate.u_icg/ENA
    550*  WNS -193.520  u_front1.u_bundle_gate.u_icg/ENA

A global route of the tree stage's database outside the flow showed the cause. The input delays of the west ports count from one register, the one nearest the mean arrival when the SDC was read after the tree was built. That was before the macro taps, the leaf split and the balance step changed the tree. The register chosen (``u_swizzle0.g_slot[11].slot_q[21]``) hangs below a delay net that the balance step loaded with 14 pins, and on global-route parasitics its clock arrives 105 ps later than on the placement estimate (534.5 against 429.7 ps at SS). Every west input therefore arrives 105 ps later than its budget says::

   14   68.9  124.2   64.4  331.2 ^ delaybuf_17_core_clk/Y (BUFx8_ASAP7_75t_L)
    4   10.7   32.0  107.0  438.2 ^ clkbuf_leaf_12_core_clk/Y (BUFx8_ASAP7_75t_L)
               28.9    4.7  534.5 ^ u_swizzle0.g_slot[11].slot_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      450.0  984.5 ^ input external delay

Reading the SDC again on the same database chose another register and replaced the input delays, with no second set left behind.

Changes
-------

- The balance step now checks each round. A round that leaves the worst gate later than before is undone whole, and later rounds move at most one gate onto a net. A moved gate that came no nearer the mean goes back and stays. Moves are pruned only at the end, so that an undone move finds the net it left. Up to four rounds.
- Before the rounds, a register that the tree builder hung on a branch net beside that branch's leaf buffers moves to the nearest leaf buffer. Base-09's tree had one, a response FIFO register of ``fabric_clk`` 40.3 ps before the mean, which failed ``make check-clocks`` by 0.3 ps.

Tried on the tree stage alone (taps, split and balance on the tree stage's database, then ``make check-clocks`` on the placement estimate):

.. list-table::
   :header-rows: 1

   * - database
     - balance of commit 83e08f0
     - balance with the round check and the leaf move
   * - reduced-04, core_clk at SS
     - -30.0/+52.0 ps
     - -28.3/+52.6 ps (round 2 undone)
   * - reduced-04, core_clk at FF
     - -18.1/+42.1 ps
     - -16.3/+26.2 ps
   * - reduced-04, refill address gates
     - +47 to +51 ps
     - +33 to +39 ps
   * - base-09, core_clk at SS
     - -32.8/+24.1 ps
     - -32.8/+24.1 ps (no round undone, no gate moved back)
   * - base-09, fabric_clk at SS
     - -40.3/+11.8 ps
     - -10.1/+11.1 ps (one register moved)

The check keeps the base's core tree as it was and stops the harmful round in the reduced revision, but the reduced window at the slow corner is not closed. Its late end is now engine 0's map gates (``u_front0.g_map[5]`` at +46.7 ps), which found no earlier net in a later round.

Trials that were not adopted
----------------------------

Two runs took the same placed databases through the tree and global route with the round check (without the leaf move) and with the SDC read again twice, after the balance step and on global-route parasitics before the repair there, so that the reference register would be the one nearest the mean of the tree as it stands. Reading the SDC again replaced the input delays and left no second set.

- ``reduced-05`` (reduced-04's placement): the tree stage ended at +0.6 ps setup and -0.2 ps hold after 3,499 hold buffers, the window as in the table above. Global routing then failed with overflow on M4 to M6 (GRT-0116, 29 in total), where reduced-04 had routed with none, so the reduced revision is at the edge of routability in this outline.
- ``base-10b`` (base-09's placement): the tree stage ended at +1.0 ps setup and -0.0 ps hold. On global-route parasitics the repair started at -177.2 ps on 1,735 endpoints, against -117.6 ps on 899 in base-10 without the second reading, and was stopped at -25.2 ps after 350 iterations.

The SDC is therefore read once after the tree, as before, and the cause of the worse start in base-10b is not yet known.

Not run in this record: the detailed routing of the reduced revision.
