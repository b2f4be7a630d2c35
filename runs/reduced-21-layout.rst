Reduced revision with the leaf groups: layout, ECO stage and routed hold pass
============================================================================

Run ``reduced-21`` builds the reduced revision from an empty build: placement, tree, global route and detailed route at commit de4e586, the ECO stage at the same scripts, and the routed hold pass at commit e160c83. It follows the steps of ``make signoff REVISION=reduced`` one by one (``stage-reuse``, ``place``, ``grt``, ``finish scan-netlist``, ``eco-final``, ``hold-final``), with placement, tree and global route on eight threads and the detailed route, the ECO stage and the pass on fourteen, while the base's run base-21 (runs/base-21-layout.rst) placed the stitched netlist that this revision starts from and then built its own tree and global route alongside. It reached the routed hold pass, whose route failed; the pass was run again at commit 6585653 and had not finished when this record was written, so sign-off has not run on this layout.

What changed from reduced-20
----------------------------

Reduced-20 missed hold (-19.0 ps at SS), one port register (54.7 ps from the mean at SS) and clock-pin slew (83.0 ps at TT on a split leaf that straddled a macro); runs/reduced-20-signoff.rst gives the causes. Three changes answer them (Lompoc-KC specification, Clock tree):

- the leaf split groups a leaf's sinks by macro before it cuts runs, so that no run has sinks on both sides of a macro (commit de4e586, in the tree stage and the ECO stage);
- a routed hold pass after the ECO stage, on its final database and its own extraction at SS, TT and FF, puts delay cells in front of every endpoint below 3 ps and routes only their nets and the endpoints' driver nets again (commit b7d501f);
- in the same pass, the next size of clock buffer on the leaf or branch above a port register more than 45 ps from its clock's mean at SS (commit 8e66fd3). A scratch session on this run's route showed that the pass stopped at that step, on input ports among the port-path startpoints, and counted every register as a port register, since with ``test_mode`` free the reset pins reach them all; commit e160c83 skips the ports and takes the set in functional mode (4,662 registers).

Layout to the route
-------------------

=================  ===========  ==============================================================
stage              time         result
=================  ===========  ==============================================================
placement          4 min        start 48.18%, from the base's stitched netlist
tree               22 min       111 split buffers; setup -16.4 ps (TNS -234.1 ps), hold 0.0 ps
global route       1 h 10 min   setup +15.3 ps, hold -2.1 ps, no gcell over capacity
detailed route     50 min       no marker, no antenna violation, peak 29.4 GB
=================  ===========  ==============================================================

A scratch reading of the tree's database on the placement estimate found no leaf whose clock pins slew above 45 ps at any corner. On the global-route estimate twelve leaves were above 60 ps at SS, the worst ``clknet_leaf_31_core_clk_regs`` at 131.8 ps; the ECO stage splits such leaves on the routed extraction.

ECO stage
---------

On the route's extraction the stage read setup -24.6 ps at WC, hold -13.5 ps at BC, 13 slew violations and core_clk -50.6/+99.9 ps around its mean at SS. Its decisions are those of reduced-20: the same three branch buffers moved, ``clkbuf_4_7__f_core_clk_regs`` kept (three late leaves slewing to 141.3 ps, its loads' centre 15.4 um away), 16 clock gates taken one level up, and twelve leaves split::

   [INFO FLW-0930] eco: branch buffer clkbuf_4_12__f_core_clk_regs moved to 219.5, 48.2 um with 0 dummy loads
   [INFO FLW-0930] eco: branch buffer clkbuf_4_5__f_core_clk_regs moved to 15.0, 68.6 um with 0 dummy loads
   [INFO FLW-0930] eco: branch buffer clkbuf_4_13__f_core_clk_regs moved to 211.8, 59.0 um with 0 dummy loads
   [INFO FLW-0960] eco: 170 clock leaf buffers added, 0 removed
   [INFO RSZ-0032] Inserted 2686 hold buffers.
   [INFO FLW-0950] eco repaired WC: setup 6.5 ps (TNS 0.0 ps), hold 11.8 ps (TNS 0.0 ps)
   [INFO FLW-0950] eco repaired BC: setup 195.6 ps (TNS 0.0 ps), hold 10.0 ps (TNS 0.0 ps)
   [INFO FLW-0947] eco repaired: core_clk at the slow corner -46.3/+49.0 ps around its mean
   [INFO FLW-0952] eco: 2926 cells placed, 66200 kept in place, 2812 nets changed
   [INFO FLW-0953] eco: wires removed from 64074 nets

The route of every signal net took 50 min 53 s at a peak of 32.1 GB and ended with no marker and no antenna violation; the whole stage, with its report step and GDS, took 1 h 3 min.

.. image:: reduced-21-routed.png

(the ECO stage's final database, from the flow's report step)

Routed hold pass
----------------

The ECO stage's route took back most of its hold margin. On its own extraction the final database read hold -8.7 ps at SS, -16.7 ps at TT and -24.8 ps at FF (TNS -477.0 ps), where the stage had met +11.8 ps and +10.0 ps at SS and FF on its estimate, and setup +1.8 ps at SS. Six port registers lay more than 45 ps from the mean at SS, the worst ``u_front0.pending[3]`` at 65.7 ps. The pass resized four clock buffers and put one delay cell in front of each of 74 endpoints::

   [INFO FLW-0982] routed hold extracted BC: setup 188.3 ps, hold -24.8 ps (TNS -477.0 ps)
   [INFO FLW-0993] routed hold: 4662 port registers, worst 65.7 ps from the mean at SS (u_front0.pending\[3\]$_SDFF_PP0_), 6 beyond 45 ps
   [INFO FLW-0994] routed hold: clkbuf_leaf_0_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L for u_front0.pending\[3\]$_SDFF_PP0_, +65.7 -> +54.0 ps, worst port register 65.7 -> 61.9 ps, setup 1.8 ps
   [INFO FLW-0994] routed hold: clkbuf_leaf_135_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L for u_core_reset.u_sync.meta_q$_DFF_P_, +61.9 -> +49.7 ps, worst port register 61.9 -> 56.9 ps, setup 1.8 ps
   [INFO FLW-0994] routed hold: clkbuf_4_4__f_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L for u_front0.pending\[3\]$_SDFF_PP0_, +56.9 -> +40.6 ps, worst port register 56.9 -> 46.3 ps, setup 1.8 ps
   [INFO FLW-0994] routed hold: clkbuf_leaf_42_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L for u_operand0.valid_q$_SDFF_PP0_, +46.3 -> +38.8 ps, worst port register 46.3 -> 40.6 ps, setup 1.8 ps
   [INFO FLW-0996] routed hold: 4 clock buffers resized, worst port register 40.6 ps from the mean at SS (u_front0.pending\[3\]$_SDFF_PP0_), 0 beyond 45 ps
   [INFO FLW-0987] routed hold: 74 delay cells at 74 endpoints, 0 still below the margin
   [INFO FLW-0982] routed hold estimated WC: setup 1.8 ps, hold 9.6 ps (TNS 0.0 ps)
   [INFO FLW-0982] routed hold estimated TC: setup 129.2 ps, hold 7.1 ps (TNS 0.0 ps)
   [INFO FLW-0982] routed hold estimated BC: setup 197.2 ps, hold 1.7 ps (TNS 0.0 ps)
   [INFO FLW-0988] routed hold: 148 nets to route, wires removed from 0 of them

65 of the 74 endpoints are scan inputs in engine 0's front end, the worst ``u_front0.g_map[3].map_q[18]`` SI at -24.8 ps (10.5 ps after its delay cell). Hold at FF ends at 1.7 ps on the estimate, below the pass's 3 ps, with no listed endpoint left below it. The endpoint was not traced; the likely cause is that an endpoint's driver net is estimated again once its delay cell takes one of its loads, which moves the other loads of that net. Legalization moved the 74 delay cells and the four resized buffers only (101.4 um in all). No wire was left on the 148 nets by the time the pass removed wires, so every one of them was routed from its guides.

The route did not finish. The incremental route of the 148 nets stopped before its first pass on a pin of a register that the pass had not touched, and the pass then removed the wires of every signal net and routed them again in the same session. That route came down to 452 markers in five passes and kept exactly 452 through the remaining 60 (33.4 GB at its peak), spread over the whole die::

   [ERROR DRT-1231] Pin u_lock_table.g_engine\[0\].u_queue.g_header\[3\].header_q\[19\]$_DFF_P_/D does not have access point
   [WARNING FLW-0991] routed hold: the incremental route stopped (DRT-1231), every signal net is routed again
   [INFO FLW-0992] routed hold: wires removed from 69728 nets
   [INFO DRT-0199]   Number of violations = 27440.   (passes 0 to 5: 27440, 3929, 2785, 538, 456, 452)
   [ERROR FLW-0990] routed hold: the router left 452 markers, see .../6_routed_hold_drc.rpt

The markers are 374 metal spacing, 52 shorts, 21 end-of-line keep-outs, 4 end-of-line spacing and one cut spacing, several of them between signal wires and the supply rails on M1 and M2. The ECO stage's route of every net from the same kind of guides, in a session that had not routed before, ended clean in 51 min. The incremental route's own first pass already counted exactly 452 markers at 30% of the die, just after it reported the pin, and 263 of the final markers lie 20 um or more from every new or resized cell (read from the failed database in a scratch session), so the new cells did not make them. A count that stops changing for 60 passes points at obstacles that the router cannot move. The register with the pin was not moved and has no new cell beside it, and the ECO stage routed the same placement, without the 78 changed cells, clean. The router's state after the stopped route is therefore the likely cause; this was not confirmed. Commit 6585653 therefore writes the placed database from the pass and routes it in a session of its own (flow/routed_hold_route.tcl); when that incremental route stops, the database is written without wires and routed in a new session, as the ECO stage routes.

Open at this record
-------------------

- the routed hold pass again at commit 6585653 on the same ECO result. It made the same decisions (four buffers resized, 74 delay cells), its incremental route stopped on the same pin, and the route of every net in a new session passed its first pass without DRT-1231 and stood at 3,477 markers after its second (the ECO stage's route: 3,635) when this record was written; its end, the report step and GDS were not seen;
- the views, the project's checks and ``signoff run --record`` on its result, and the pin check against a final base layout;
- the gap between the pass's extraction and sign-off's, which decides whether the 3 ps margin holds;
- whether the port-register figures hold at sign-off: the pass reads late arrivals against the late mean, and sign-off's own reading may differ by a few picoseconds.
