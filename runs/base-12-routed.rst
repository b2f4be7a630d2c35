Base revision: make signoff with the global-route margins and the ECO reroute
=============================================================================

Run ``base-12`` is ``make signoff`` on a clean clone of commit 15d09a1 (twelve threads, build under /var/cache), the first whole run with the SDC read again after the balance step (793def4), the global-route stage's slew and hold margins and second round (673db3a), 0.25 kept back on M5 to M7, and the ECO stage that routes the core again. It routed with no marker. Its ECO stage was routing when this record was written, so its final figures, views and sign-off are not here.

.. image:: base-12-routed.png

Stages
------

Synthesis took 3 min, placement 14 min, the tree 16 min, the global-route stage 76 min and the router 1 h 48 min. The tree's setup repair went from -74.6 ps (ten clock-gate enables of the clause queues and the front end's skid gate) to +1.0 ps, and its hold repair added 2,666 buffers. At global route:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global route
     - no overflow, 970,315 um
   * - slew repair, 15% margin
     - 202 violations, 328 buffers
   * - setup repair to 15 ps
     - from -100.2 ps (942 endpoints) to +15.1 ps
   * - hold repair to 4 ps
     - from -45.9 ps (2,641 endpoints) to +4.0 ps, 2,764 buffers
   * - second round after legalization
     - setup from -26.3 ps (22 endpoints) to -20.4 ps, one endpoint left; hold 11 endpoints, 12 buffers
   * - stage end
     - setup -20.4 ps, hold +4.0 ps, 67,632 cells

The endpoint left is the enable of engine 1's search-register clock gate, from ``seq1_clause_data[0]``: the port's buffer sat 57 um from the pin, and the gate is clocked 165 ps ahead of the register that the input budget counts from (runs/rtl-gate-enables.rst). The router's passes left 25,127, 3,340, 2,288, 57, 2, 2 and 0 markers.

Routed result
-------------

The ECO stage reads the routed database on its own SPEF with the flow's SDC::

   [INFO FLW-0950] eco before WC: setup -2.2 ps (TNS -4.3 ps), hold -5.7 ps (TNS -16.2 ps)
   [INFO FLW-0950] eco before BC: setup 205.2 ps (TNS 0.0 ps), hold -13.9 ps (TNS -521.4 ps)
   [INFO FLW-0951] eco before: 28 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0959] eco: clock leaf clknet_4_10__leaf_u_port0.g_port\[0\].port_clk at 95.2 ps split with 2 buffers

.. list-table::
   :header-rows: 1

   * - routed, flow SDC on extraction
     - base-11 (6e3d065)
     - base-12 (15d09a1)
   * - setup, SS
     - -1.8 ps
     - -2.2 ps (TNS -4.3 ps)
   * - hold, SS / FF
     - -10.3 / -30.1 ps (TNS -18.5 ns at FF)
     - -5.7 / -13.9 ps (TNS -0.52 ns at FF)
   * - data slew over 320 ps at SS
     - 106 pins
     - 28 pins, up to 357 ps
   * - leaves over 55 ps at SS
     - 10, up to 81.4 ps
     - 5, up to 95.2 ps
   * - router markers
     - 0
     - 0

Read again on the same database and SPEF with the flow's SDC, only two endpoints have less than 7.5 ps of setup at SS: the search-register gate enable from ``seq1_clause_data[0]`` (-2.2 ps) and ``u_front0.bank_read_row[22]`` from the bundle's slot register (-2.1 ps). The header-slot gate enables, 11 to 20 ps at global route, have more than 15 ps here. The hold misses at FF are scan links and the front end's skid slot (down to -13.9 ps) and AXI read data into the response FIFO (down to -3.3 ps).

Reading the SDC after the balance step took the west inputs' hold at FF from -30.1 to -13.9 ps and its TNS by a factor of 35, and the slew margin took the slew misses from 106 pins to 28. The search-register gate, -20.4 ps on global-route parasitics, read within the -2.2 ps here. The worst leaf is again a read-port leaf in the band, at 95.2 ps.

ECO repair
----------

The stage split five leaves (10 buffers), buffered 49 slew nets, upsized one driver and added 221 hold buffers::

   [INFO FLW-0950] eco repaired WC: setup 7.0 ps (TNS 0.0 ps), hold 3.6 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 233.5 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0951] eco repaired: 0 slew, 0 capacitance and 0 fanout violations
   [INFO FLW-0952] eco: 501 cells placed, 67630 kept in place, 501 nets changed

It then removed the wires of 67,760 nets and routed them again, on twelve threads, in about two hours. The passes left 24,784, 3,212, 2,306, 82, 4, 3, 3 and 0 markers, the memory peaked at 32.6 GB, and no antenna violation was found, so no repair round ran::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0963] eco: 0 antenna repair rounds
   [INFO FLW-0954] eco after: 0 router markers

Sign-off and checks
-------------------

``make signoff`` went on to the views and the checks on the ECO stage's final database. The four-state simulation, the scan shift simulation (16 chains, 2,149 bits), start utilization (43.23%), SLVT share (11.63% of 68,131 cells) and the floorplan check passed. The clock window failed by 1.5 ps::

   SUMMARY core_clk WC mean 426.5 low -40.5 high +41.5 port 40.2 slew 52.4 buffers 1467
   FAIL clock_arrivals: core_clk at WC spreads -40.5/+41.5 ps, beyond +-40 ps

Sign-off had passed lock, placement, size, structure, design, lvs, equiv, grid, rtl, coverage, macros, crossings, parasitics, corners, power, routing, ir, bench, gatesim (22 of 22) and drc (32,795 markers in 16 rules that stock blocks break too) when this record was written. Every electrical item passed, so its pending row failed as stale. Slack missed on three endpoints::

   fail setup/func/SS: -0.007598 ns (at least 0), seq1_clause_data[0] to u_lock_table.g_engine[1].u_queue.u_search_gate.u_icg/ENA; 1 of 22165 endpoints miss
   fail hold/func/FF: -0.010491 ns (at least 0), u_port0.g_port[0].port_q[93]$_DFF_P_/QN to u_port0.g_port[3].port_q[93]$_DFF_P_/SI; 2 of 22145 endpoints miss

The setup miss is the path that the RTL of commit 277758f removes. The hold misses (also -7.2 ps at TT, and the same in shift) are one scan link between read-port registers, which the ECO stage's repair left at +3 ps on its estimate. The remaining checks (mutants, clocks, the constraint checks) had not finished when the session ended.

Cause of the scan-link hold miss
--------------------------------

The link was read again on the route stage's database (before the ECO) and on the final one, each with its own extraction, at FF. The capture side is the same in both; the launch clock came 21.5 ps earlier after the ECO::

   before ECO  clkbuf_2_2_0_u_port0.g_port[0].port_clk  24.6 fF   clkbuf_4_11__f  44.7 ps   slack +11.9 ps
   after ECO   clkbuf_2_2_0_u_port0.g_port[0].port_clk  14.3 fF   clkbuf_4_11__f  23.9 ps   slack -10.5 ps

The ECO split the sibling leaf ``clknet_4_10__leaf_u_port0.g_port[0].port_clk`` (95.2 ps) with two buffers on this parent net. The split edits the database directly, and a probe that repeated it on the route stage's database showed that the timer kept the parent's extracted detour (24.6 fF) through the split and through ``repair_design``, so the hold repair timed the launch 21 ps late. Estimating the split nets again (``est::estimate_parasitic_net``, then ``sta::delays_invalid``) gave 12.5 fF and a slack of -12.3 ps, within 2 ps of the routed result. The ECO stage now does this after its first ``repair_design`` (commit d97c7c3).

ECO stage of commit ca78d2e on the route stage's database
---------------------------------------------------------

The ECO stage's script of commit ca78d2e was run on the route stage's database and extraction up to the end of its repair, without its route, to try the window leaves and the estimate of split clock nets. It selected the five slow leaves as before, 12 late and 25 early leaves, added 46 clock buffers and estimated 77 clock nets again::

   [INFO FLW-0947] eco extracted: core_clk at the slow corner -42.5/+82.1 ps around its mean
   [INFO FLW-0966] eco: 77 clock nets of split leaves estimated again, worst setup -2.2 ps, hold -13.9 ps
   [INFO FLW-0947] eco estimated: core_clk at the slow corner -38.4/+30.3 ps around its mean
   [INFO FLW-0950] eco repaired WC: setup 7.0 ps (TNS 0.0 ps), hold 3.6 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 233.5 ps (TNS 0.0 ps), hold 3.0 ps (TNS 0.0 ps)
   [INFO FLW-0947] eco repaired: core_clk at the slow corner -38.4/+30.3 ps around its mean

The repair added 225 hold buffers for 670 endpoints, and the scan link that missed at sign-off read +5.2 ps at FF on the estimate. The window and slack after a new route were not measured, since the route was not run.
