Base revision: whole sign-off run on the reworked flow
======================================================

Run ``base-10`` is one ``make signoff`` from a clean clone of commit 83e08f0 on eight threads: synthesis, placement, the clock tree, global and detailed routing, the final report and GDS, the hand-off views, the project's own checks and ``signoff run``. It is the first whole run since base-07, and the first with the router running to its own end. Synthesis and placement repeat base-09 exactly (start 43.23%, 16 chains, the same 8,179.9 um2 of cells).

.. image:: base-10-routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - base-10
     - base-07
   * - clock tree: setup before and after repair (SS)
     - -73.0 / +0.7 ps (9 endpoints)
     - 1,127 endpoints before repair
   * - clock tree: hold before and after repair
     - -70.5 / 0.0 ps (2,685 buffers)
     - not recorded
   * - global route: overflow
     - 0
     - 0
   * - global route: setup before repair, stage end
     - -117.6 ps on 899 endpoints, +15.5 ps after repair, -6.0 ps at the stage end after legalization (TNS -11.5 ps)
     - -85.0 ps before repair
   * - global route: hold at the stage end
     - -3.0 ps (1,148 buffers)
     - not recorded
   * - detailed route: markers after each pass
     - 25,023, 3,352, 2,228, 45, 4, 4, 0
     - 32,833, 6,744 (stopped after two passes)
   * - detailed route: time, memory
     - 2 h 12 min, 27.7 GB at its peak
     - not recorded

The router ended with no marker, so the padding, the global-route capacities and the removal of the iteration limit did what they were meant to. The worst setup before the global-route repair was again a clock-gate enable fed from the west ports (``u_lock_table.g_engine[0].u_queue.g_header[3].u_gate.u_icg/ENA``).

Sign-off
--------

``signoff run`` on the final database (extracted parasitics, 5% OCV)::

   FAIL  routing      5 of 6 items passed, 1403 s
           fail pending/*: nothing fails under the pending row lompoc_kc:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2463 s
           fail pending/*: nothing fails under the pending row lompoc_kc:drc: remove the row
           note: 32875 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  lvs          7 of 8 items passed, 207 s
           fail pending/*: nothing fails under the pending row lompoc_kc:lvs: remove the row
   OPEN  slack        29 of 36 items passed, 865 s
           fail setup/func/SS: -0.011723 ns (at least 0), seq1_clause_data[0] to u_lock_table.g_engine[1].u_queue.g_header[5].u_gate.u_icg/ENA; 2 of 22165 endpoints miss
           fail hold/func/SS: -0.00505 ns (at least 0), u_copy0.g_bank[2].u_hi.u_macro/rdata_out[61] to u_port0.g_port[1].port_q[125]$_DFF_P_/D; 5 of 22145 endpoints miss
           fail hold/func/TT: -0.004608 ns (at least 0), axi_rlast to u_refill.u_response_fifo.g_word[6].word_q[0]$_DFF_P_/D; 8 of 22145 endpoints miss
           fail hold/func/FF: -0.007005 ns (at least 0), axi_rlast to u_refill.u_response_fifo.g_word[6].word_q[0]$_DFF_P_/D; 344 of 22145 endpoints miss
           fail hold/shift/SS: -0.036472 ns (at least 0), core_rst_n to u_core_reset.u_sync.meta_q$_DFF_P_/D; 6 of 22147 endpoints miss
   OPEN  electrical   11 of 13 items passed, 862 s
           fail slew/func/SS: 113 pins over; worst place11947/A 0.3881 ns (at most 0.32)
   FAIL  parasitics   0 of 3 items passed, 864 s
           fail SS: 41 of 66494 loaded nets have no or partial parasitics (unrouted or open?): u_swizzle1.g_slot\[11\].u_gate.u_icg_delay0, u_copy0.g_bank\[0\].u_read_gate.u_icg_tap, ...
   ERROR equiv        0 of 1 items passed, 44 s
           error run: yosys exited with 1: .../layout/final.v:252418: ERROR: Cannot add cell `\u_copy0.g_bank[0].u_read_gate.u_icg_second_tap' because a signal with the same name was already created

Routing, DRC and LVS pass; only their base-07 rows in signoff/pending fail them. So do placement, the grid, the macros, size, the bench on the RTL, coverage and mutants (the same three survivors). Setup and hold are within 12 ps in func at every corner, against -20.6 ps setup and -50.0 ps hold in base-07.

The project's own checks on the final layout: start utilization 43.23%, SLVT 12.04% of 65,863 cells (limit 28%), and the floorplan check pass; the four-state simulation passes.

Causes of what failed
---------------------

- **Netlist names.** The macro clock taps (32) and the balance step's delay buffers (9) created each net under its buffer's name. Verilog keeps nets and instances in one name space, so the final netlist is illegal. Icarus stops the scan shift simulation, and Yosys stops sign-off's RTL, structure, crossing, equivalence, gate-level, power and IR runs, which all read it. The SPEF written for those nets is read back as pins of the buffers (STA-1652), so the same 41 nets have no parasitics. Fixed in the flow at commit e63ad9d. The ECO stage renames such nets on an existing database.
- **Hold of the reset pins in shift mode** (-36.5 ps at SS). In shift mode a reset pin is an ordinary clocked input, but the flow's SDC dropped the hold check from the reset pins to their synchronizers' first stages in every mode but shift, the flow's own mode included, so no hold repair ever saw the path. The SDC now drops it in the functional mode only.
- **Hold in func** (-7.0 ps at FF on 344 endpoints, AXI inputs into the response FIFO, macro read data into the read-port registers). Repair at global route reached 0.0 ps on its own parasitics, and detailed placement and extraction left these.
- **Setup in func** (-11.7 ps at SS on 2 endpoints). A clock-gate enable fed from the west ports, the path class that the global-route repair took to +15.5 ps and that legalization left at -6.0 ps, so the 15 ps margin did not survive the stage's own legalization.
- **Data slew** (113 pins, 388 ps at SS against 320). Select and operand nets that routing made slower than their global-route estimate.

The project's clock check on the extracted database fails, where on the tree stage's placement estimate the same tree read -32.8/+24.1 ps::

   SUMMARY core_clk WC mean 447.3 low -38.4 high +77.9 port 34.2 slew 75.9 buffers 1457
   SUMMARY core_clk BC mean 261.9 low -28.1 high +55.6 port 39.0 slew 62.3 buffers 1457
   SUMMARY fabric_clk WC mean 272.9 low -41.7 high +13.1 port 41.7 slew 38.1 buffers 424

Every gate group's mean is within 31.1 ps of the register mean (the refill data gate at -31.1 ps, engine 0's second read port at +29.1 ps). The late end and the clock-pin slew (75.9 ps at SS) are single leaves under the read-port gates of engine 0 (``u_port0.g_port[1]``, up to +77.9 ps), which routing made slower than the leaf split's placement estimate of 40 ps. The fabric end is the register that the tree builder hung above its branch's leaves, now moved by the balance step (commit e63ad9d).

ECO
---

The ECO stage (``make eco``) was run on the final database. On OpenROAD's extraction with the flow's SDC it read::

   [INFO FLW-0957] eco: 41 nets renamed apart from instances of the same name
   [INFO FLW-0950] eco before WC: setup -10.2 ps (TNS -13.9 ps), hold -4.0 ps (TNS -4.0 ps)
   [INFO FLW-0950] eco before BC: setup 207.7 ps (TNS 0.0 ps), hold -7.1 ps (TNS -469.7 ps)
   [INFO FLW-0951] eco before: 113 slew, 0 capacitance and 0 fanout violations

Its repair added 65 slew buffers and 319 hold buffers (hold -7.1 to 0.0 ps on its own parasitics) and placed 387 cells. Its detailed route then assigned tracks for every net of the design, not only the 394 whose wires it had removed, and reported 1,292,835 markers at 30% of its first pass, so it was stopped. The stage's incremental routing does not work on this database as written. The stage was then run with ``ECO_REPAIR=0``, which only renames the 41 nets and keeps the routing, so that sign-off can read a legal netlist of the same layout.

Sign-off on the renamed netlist
-------------------------------

The views were written again from the rename-only result (``make views FLOW_VARIANT=eco``), and the project's checks and ``signoff run`` were run on it. Every check that reads the netlist now runs and passes::

   PASS scan_shift: 16 chains, core_clk 12 (lengths 679 x4, 680 x8), fabric_clk 4 (lengths 543, 544 x3), 780 shift cycles
   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed

With the 41 nets' parasitics read, setup at SS is -10.2 ps (2 endpoints) and hold in func -4.1 ps at SS, -4.6 ps at TT and -7.0 ps at FF (347 endpoints). Data slew is unchanged (113 pins at SS).

Routing, DRC and LVS failed on this database, where they had passed on base-10's own: thousands of corner-spacing markers on M2 to M5, and 11 M2 shapes of the database missing from the GDS. The ECO stage had written its database after running extraction on it, and extraction rewrites the wires of the database it runs on. Its DEF kept 42,313 of the 733,214 M2 path segments of base-10's. Written before extraction, the rename-only result keeps all 733,214. This is also the likely cause of the 1,292,835 markers in the ECO stage's own routing, whose repair runs after extraction in the same session. The rename-only path now writes first (commit 0230ded). Run again on base-10 and followed by ``make views FLOW_VARIANT=eco``, its result passes sign-off's layout checks (``signoff run --only routing,lvs,drc``), where only the pending rows of the copy before failed::

   FAIL  lvs          7 of 8 items passed, 191 s
           fail pending/*: nothing fails under the pending row lompoc_kc:lvs: remove the row
   FAIL  routing      5 of 6 items passed, 741 s
           fail pending/*: nothing fails under the pending row lompoc_kc:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1311 s
           fail pending/*: nothing fails under the pending row lompoc_kc:drc: remove the row

The timing, power and IR figures above were read on the first renamed copy, whose wires extraction had rewritten; a whole sign-off run on the corrected copy was not made.

Not done in this run: the record (``--record``), which waits for a passing run; the reduced revision, which this run's netlist feeds.
