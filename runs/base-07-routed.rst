Routed pass of the base revision with the spread placement
==========================================================

Run ``base-07`` took the RTL of commit 9ac6792 (unchanged since base-06) from its synthesized and floorplanned database through placement, the clock tree, global and detailed routing, the final stage and the first whole sign-off run. Its flow is that of this record's commit.

Placement
---------

In run base-05 the placer packed the logic to 60 to 77% in 10 um bins around the west and north while the south-east quarter stayed empty (``PLACE_DENSITY`` = 0.60 against 33% of the free core in cells), and detailed routing ended its first pass with 39,334 markers, most of them M2 end-of-line keep-outs (12,786) and M2 shorts (3,968). At 0.45 the cells spread over the core and no 10 um bin is above 50% after placement.

.. image:: base-07-placed.png

The spread costs setup. With ideal clocks and estimated wires at SS the placed design misses by 9.7 ps (TNS -46.5 ps, lock-table tag registers), where base-06 met by 53.9 ps.

Clock tree
----------

The tree builder puts the 162 register clock gates of ``core_clk`` on a tree of their own ("Clock net core_clk for macros has 162 sinks") and the 1,087 ungated flip-flops on another, and balances the gates' clock pins, not the registers behind them, against the ungated flip-flops. The two trees share only the clock port. Measured on the tree before repair (SS, estimated wires), the gated groups land from -28 to +45 ps around the ungated registers' mean of 398 ps, and every path between a gated and an ungated register carries 5% OCV on about 350 ps of clock that it doesn't share::

   u_lock_table.g_engine[0].u_queue.search_header_q[15]/CLK   400.8  (launch, late derate)
   u_lock_table.g_entry[1].tag_q[15]/CLK                       341.0  (capture, early derate)

Setup after the tree started at -131.1 ps (1,127 endpoints) and the capped repair reached +0.1 ps. Hold repair fixed most of 3,026 endpoints with 3,908 buffers but stopped with -93.9 ps (TNS -4.6 ns) on scan links from early gated groups into later registers. A second hold pass on the same database cleared them with 259 more buffers at no setup cost, so the flow now repairs again after global routing (``flow/post_grt.tcl``).

Moving each gate to a tree net nearer the arrival that its registers need (branch ``clock-gate-taps``) narrowed the groups to -30..+22 ps, but setup before repair went from -64 to -74 ps, because the moves did not lengthen the shared path. It is not used.

Global routing
--------------

Global routing ended with no overflow, 31.6% of the M2 to M7 resources in use (M2 45.7%, M3 42.2%, M4 36.9%), 850,287 um of wire. With global-route parasitics, at SS for setup and FF for hold, before any repair there::

   worst slack max -85.0
   worst slack min -87.1
   tns max -4902.7

The worst setup paths run from ``search_valid_q`` of engine 0's queue to its ``window_size_q`` (-85.0 ps), from the front end's ``bundle_slot`` to its skid gate's enable (-80.2 ps) and, on ``fabric_clk``, from ``axi_rid`` to ``rready_q`` (-22.8 ps). So the flow now repairs setup and then hold on global-route parasitics in ``flow/post_grt.tcl``, with incremental global routing and the guides written again. That took the stage from 11 to 63 minutes::

   setup: 330 endpoints, -85.0 ps -> +0.3 ps (132 resized, 11 buffers, 3 clones)
   hold: 1,730 endpoints, -75.6 ps -> -56.3 ps, TNS -3.5 ns
   worst slack max -7.1
   worst slack min -56.4
   tns max -31.3

Hold repair again stopped with misses left ("Unable to repair all hold violations"), on scan links into the operand registers. A second call clears such misses, as it did after the tree.

Detailed routing
----------------

The spread placement did not cure the router. Its first pass took 48 minutes on eight threads (23 GB) and left 32,833 markers, against 39,334 in base-05::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    439      0    302      0    102      0     10      0
   EOL                  0   2247      0    404      0    271      0     21      0      2      0      1
   Metal Spacing       40    783      0   1786      0    774      0    113      0     23      0      6
   Short                0   3155    129    778     22    628     31    196     23    233     11      2
   eolKeepOut           0  11694      0   1372      0   1131      0     99      0     18      0      3

The router's second pass took 65 minutes and brought them to 6,744, where this pass of the flow stops it (``DETAILED_ROUTE_END_ITERATION`` = 1 runs passes 0 and 1)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
   CutSpcTbl            0      0      0      0    138      0     62      0      9      0      0
   EOL                  0    603      0    117      0     87      0      3      0      0      0
   Metal Spacing       21    145      0    761      0    115      0     11      0      5      2
   Short                0    404      5    176      1    105      0      2      0      1      0
   eolKeepOut           0   2598      0    376      0    396      0     15      0      0      0

.. image:: base-07-routed.png

The routed layout above (the flow's own picture, markers drawn as crosses) and the marker report show where they lie. Counted in 10 um squares, the band between the macro rows and the north edge holds 50 to 177 markers a square, the pair channels and the row just below the macros 30 to 100, and the south half, where the lock table, front ends and refill sit at the same cell density, mostly under 30. 11,216 of the markers' sources are signal nets, 1,003 the supply nets and 209 clock nets. The crowding is therefore in the wiring of the read-port registers, the swizzle crossbars and the operand registers above the macros, which route 2 x 512 read-data bits into 2 x 480 crossbar outputs and 960 north pins in a band 21.6 um high. Global routing had overflow in the same band during its iterations (congestion reports of the stage) before it ended with none.

Final stage and sign-off run
----------------------------

The final stage (fill, extraction, the flow's own drop analysis and the GDS merge) took 15 minutes, and ``make signoff`` then wrote the views and ran the project's checks and ``signoff`` on the routed database with its 6,744 markers. The flow's drop analysis at its own corner read 1.80% and 1.82% on the two rails.

The project's checks on the final layout::

   PASS scan_shift: 16 chains, core_clk 12 (lengths 679 x4, 680 x8), fabric_clk 4 (lengths 543, 544 x3), 780 shift cycles, build/base/out/lompoc_kc.v
   PASS start_utilization: 42.92% (12583.4 um2 of cells and macros in 29314.9 um2 of core), target 43%
   PASS slvt_share: 9.35% (6359 of 67975 cells), limit 28.0%
   FAIL floorplan_check: 1705 problems in .../6_final.odb

The four-state simulation ran and passed. The floorplan check failed only because it followed each scan link as one net, and hold repair had put buffers in 1,705 of them; it now walks through such buffers and passes on this database.

``signoff`` (version 1.6d, eight jobs, 52 minutes) ended in FAIL, and every FAIL was a row of signoff/pending written before the final database existed, under which nothing failed any more. Read item by item, the run passes lock, design, bench, coverage, mutants, gate-level simulation of both netlists, size, equivalence, rtl, structure, crossings, placement, macros, grid, antenna, power, IR drop, corners, parasitics, sdc, constrained and exceptions, and leaves these open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - routing
     - 6,057 markers (2,595 M2 end-of-line keep-outs, 722 M3 spacing) and 649 shorts, above the macros
   * - drc
     - 162 markers of 10 rules beyond a stock block's (M4 spacing and bends, V3 to V5 spacing), besides 29,145 stock markers
   * - lvs
     - 362 shorts, the router's leftovers
   * - slack
     - setup -20.6 ps at SS (74 endpoints, ``seq1_clause_data`` to ``window_size_q``); hold -11.3 ps SS, -33.7 ps TT, -50.0 ps FF in func, -72.4 ps SS in shift
   * - clocks
     - port registers up to 73.1 ps from the mean at SS (68 of 2,613); clock slew 110 ps at 15 pins at TT (limit 60)
   * - electrical
     - data slew up to 511 ps at 389 pins at SS (limit 320), at two placement buffers on scan ports; 15 scan ports without a buffer
   * - record
     - no run with ``--record`` yet

Sign-off's figures for the layout: die 244.512 x 123.120 um (30,104 um2), core 242.352 x 120.960 um (29,315 um2), 67,975 placed cells (9,653 um2) at 48.7% utilisation, 725,532 um of signal wire, 56,585 synthesized cells. Power in the workload at sign-off's corner is 69.4 mW, of which 41.2 mW is the macros', 7.5 mW the clock's and 2.2 mW leakage. Sign-off's extracted timing, per mode and corner (ns)::

   func  SS  setup -0.0206  hold -0.0113
   func  FF  setup +0.2078  hold -0.0500
   shift SS  setup +1.6055  hold -0.0724
   shift FF  setup +1.7606  hold -0.0500

Static drop at sign-off's corner, fed at the block's supply pins: 1.63% on VDD (11.4 mV) and 1.79% on VSS (12.6 mV), against the specification's 3%.

What follows
------------

- Give the band above the macros more room before routing again: a taller band (``MACRO_TOP_STEPS``), a lower placement density or blockage there, or global-route layer adjustments that keep the router's demand on M2 and M3 in the band below what detailed routing can meet. Judge it by the markers of the router's first pass.
- Build the clock gates' tree with the register tree, or tap the gates from the register tree's lower levels, so that gated and ungated registers share most of their clock path.
- Call hold repair until it stops gaining, after the tree and after global routing.
- Setup at global route is 7 ps short with the spread placement, against 54 ps of margin at 0.60 before the tree: the lock table's search-to-load paths need the register tree fixed first, then the RTL looked at again.
