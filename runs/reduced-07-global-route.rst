Reduced revision: global-route stage with the slew and hold margins
===================================================================

Run ``reduced-07`` is the global-route stage of commit 4713711 (slew margin 15%, hold margin 4 ps, second repair round, 0.15 kept back on M5 to M7) on the clock tree of run reduced-06, on three threads. It was stopped in its first hold repair after 2 h 50 min in all.

Global routing had no overflow again (M4 60.7%, M5 32.8%, M6 56.0%, M7 8.7% of their tracks). The slew repair with its margin found 68 violations and added 110 buffers. The setup repair went from -132.0 ps (1,625 endpoints, TNS -103.2 ns) to its 15 ps margin::

   final |       0 |     434 |       64 |      3 |    35 |    +0.1% |   15.013 |     -884.8 |        0.0 |      0 | u_front1.g_map\[5\].u_gate.u_icg/ENA

Hold then read 3,439 endpoints, the worst -112.9 ps at FF on the scan input of a slot-map register of engine 0. The repair took TNS from -21.3 ns to -5.3 ns, but its worst endpoint stayed at -75.7 ps for the last 3,000 of its 3,070 iterations::

   0    |       0 |       0 |            0 |    +0.0% | -112.876 | -21333.873 | u_front0.g_map[3].map_q[23]$_DFF_P_/SI
   3070 |       0 |      16 |            0 |    +2.0% |  -75.719 |  -5284.030 | u_front0.g_map[3].map_q[22]$_DFF_P_/SI

Run reduced-06 stopped on the same endpoint at -76.0 ps. The base's stage in run base-12 started its hold repair at -45.9 ps and finished it. On the tree's own placement estimate the same path meets hold by 9.2 ps at FF, with the slot map's registers clocked 53.9 ps after the engine-1 register that launches into them. Their clock comes through the map's gate behind two delay buffers of the balance step (``delaybuf_16`` and ``delaybuf_17``, loaded with 49.6 and 32.7 fF). The worst neighbouring endpoint read -112.9 ps on global-route parasitics, so global routing moved these paths by about 120 ps, which has not yet been traced to its wires.

Not done: the hold repair's end, the second round, detailed routing. The placement of the reduced revision changes with commit 15b4a12 (port buffers at their pins), so the next reduced run starts again from placement.
