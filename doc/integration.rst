Lompoc-KC integration notes
===========================

Lompoc-KC is a flat ASAP7 hard block with two clocks, two resets, full scan and one supply pair. The sequencer ports lie on the west edge, the operand outputs on the north edge and the AXI4 read port on the south edge. The east edge has no pins. The block comes in two revisions of one netlist. The reduced revision is the base revision with a strip taken off its south part. These notes give what the top level needs to place, connect, time and test the block. The behaviour at the ports is given in the interface specification (Lompoc-KC interface).

Unless another run is named, a figure comes from run base-16, the last sign-off of the base revision that met setup and hold at every corner in both modes (RTL of commit 277758f, the second of two changes made after the freeze, with the macro rows 13 steps below the north edge). Data slew on 32 pins, two port registers and the project's clock window did not pass, so the block is not signed off (Base revision: ECO stage and sign-off on base-15's route). The later run base-17 closed the port registers and all but one slew pin, and missed hold by up to 8.8 ps (Run base-17: ECO stage with gate taps), so these notes stay on base-16. Figures marked base-07 come from the first routed base revision and have not been taken again. The reduced revision's latest layout is that of run reduced-14, whose ECO stage moved seven clock gates and whose pin check passes against base-17; its sign-off figures are in its run record. The RTL has changed once more since then (commit 700d7dc, the lock table's allocator), which moves no port, pin or clock. Both revisions have been laid out again from it. The base revision is signed off on run base-20 (Base revision with the 10 ps ECO hold margin: ECO stage and sign-off), whose figures these notes have not yet taken; the reduced revision's run reduced-20 is not signed off (Reduced revision with branch-buffer moves: ECO stage and sign-off). The hand-off views in ``out`` are those of the last ``make views`` of each revision.

Hand-off views
--------------

``make views`` writes the views from the final database of a revision into its ``out`` folder. The files of the base revision are named ``lompoc_kc.*`` and those of the reduced revision ``lompoc_kc_reduced.*``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``.v``
     - final netlist, without tap, filler and decap cells
   * - ``.def``, ``.odb``, ``.gds``
     - final layout
   * - ``.lef``
     - abstract, with each layer that the block uses blocked over its outline
   * - ``.spef``
     - parasitics extracted by OpenRCX with the kit's rules (ASAP7 has one set)
   * - ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at SS, TT and FF in the functional mode
   * - ``_func.sdc``, ``_shift.sdc``
     - the constraints of each signed-off mode as the block was timed
   * - ``.synth.v``
     - synthesized netlist
   * - ``.pins``
     - pin table with the side, order along the side, name, layer and centre of each pin

Each Liberty model is written in a session of its own with only that corner's libraries and the macro's Liberty loaded, on the extracted parasitics. With several corners loaded, the fast model would get the slow clock-to-output. The models leave out the BUFx2 driver that the SDC puts on each input, because the top brings its own. ``scan_en`` and ``test_mode`` have no arcs in them, since the functional mode holds both at 0.

The mode SDCs are written by OpenSTA's ``write_sdc`` after the project SDC has been read in that mode on the final database, with the tree built, all three corners loaded and the parasitics read at each corner. We write them back rather than copy the project SDC. The project SDC computes its port budgets from the mean register arrival of the layout with a Tcl library of the sign-off tools (``at_mean_arrival``), and it finds the synchronizer and FIFO registers by name patterns. A copy would need both that library and the layout to give the same constraints. The written file holds the result as plain SDC: periods, case analysis, the reference register of each budget, the register lists of the crossings, derates, drivers and loads. None of the project SDC's comments are kept. The reasons for its exceptions are given in the specification (Lompoc-KC specification, sections Refill and Resets).

Sign-off reads each corner in a session of its own and takes, at that corner, the register nearest the clock's mean arrival as the reference of the port budgets. A written SDC can name only one register for each clock, and it names the one nearest the mean at all three corners. Its budgets therefore differ from those of sign-off by that register's distance from the mean. In the views of base-07 both registers lie within 0.3 ps of the mean at each corner. Read at SS on the final database of base-07, the written functional SDC gave a worst setup slack of -20.75 ps and a worst hold slack of -10.98 ps, against -20.60 ps and -11.27 ps with the project SDC.

Footprint
---------

The outline was fixed with the RTL freeze. It was sized from the scan-inserted netlist of that RTL at 43% starting utilization, in height steps of 2.16 um and width columns of 0.432 um, with a core margin of 1.08 um on each side, and later netlists are built in it (Lompoc-KC specification, sections RTL freeze and Floorplan). The reduced revision removes a south strip of 6 steps (12.96 um) from the core and keeps the width.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - die (um)
     - 244.512 x 123.120 (30,104 um2)
     - 244.512 x 110.160
   * - core (um)
     - 242.352 x 120.960 (56 steps)
     - 242.352 x 108.000 (50 steps)
   * - starting utilization
     - 43.09% (RTL 277758f)
     - 48.27% (RTL 277758f)
   * - source
     - run base-16, sign-off
     - run reduced-09, placed

The pin check of run reduced-03 found its die 12.960 um shorter than the base, as the strip gives (Reduced revision on the 13-step band).

The origin is the south-west corner of the die. Macros, the band above them and the north and west pins are placed from the north-west corner and keep their places in the reduced revision. The abstract blocks M1 to M9 over the outline. In the abstract of base-07 the obstructions end at x = 243.432 um, the east core edge, which leaves the 1.08 um margin along the east edge unblocked. The top should not route there either.

Pins
----

Each signal pin is placed at a fixed spot in the floorplan, and the pin placer leaves it there. West pins are M4 shapes counted in tracks from the north edge. North and south pins are M5 shapes counted in tracks from the west edge. Both pitches divide the 2.16 um step and the 0.432 um column, which keeps each pin on its track in both revisions.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pitch
     - pins
     - order
     - span in base-16
   * - west
     - M4
     - 0.096 um (2 tracks)
     - 394
     - from the north: ``seq0_*``, ``core_clk``, ``core_rst_n``, ``seq1_*``, ``scan_en``, ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 15
     - y = 59.244 to 20.940 um
   * - north
     - M5
     - 0.192 um (4 tracks)
     - 962
     - from the west: ``alu0_operand_valid`` and ``alu0_operand[0]`` to ``[479]`` centred on the west half, then the same for engine 1 on the east half
     - x = 15.516 to 228.828 um
   * - south
     - M5
     - 0.192 um (4 tracks)
     - 321
     - from the west: ``fabric_clk``, ``fabric_rst_n``, then the AXI ports from ``axi_arvalid`` to ``axi_rlast``, centred on the die
     - x = 91.068 to 152.700 um
   * - east
     - 
     - 
     - 0
     - 
     - 

Each pin is 0.024 um wide and reaches 0.24 um into the die. Groups are separated by 4 further tracks, and within a group buses run from bit 0 on. The sequencer group of an engine holds 179 pins, in the order ``seqN_clause_valid``, ``seqN_clause_ready``, ``seqN_clause_data``, ``seqN_bundle_valid``, ``seqN_bundle_ready`` and ``seqN_bundle_data``.

The pin table in the views (``.pins``) is written from the final database by ``scripts/pin_order.tcl``. It lists each signal pin with its side, its place along the side (from the north on the west and east sides, from the west on the north and south sides), its layer and its centre in um. The supply straps follow as ``grid``. The top should take pin positions from this table rather than from these notes.

The macro rows lie 13 steps below the north edge (Lompoc-KC specification, section Band above the macros), and the west pins start under them. In the reduced revision the west pins lie from 46.284 to 7.980 um above its south edge (run reduced-03), which is 59.244 to 20.940 um in the base die. North and south pins do not depend on the rows.

Clocks
------

The two clocks are asynchronous to each other. All crossings lie inside the block (Gray-pointer FIFOs and two-flop synchronizers), and each port is timed against one clock only. The top needs no timing between the two clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - shift
     - setup uncertainty
     - hold uncertainty
     - mean register arrival, SS / TT / FF
   * - ``core_clk``
     - west, M4, between the two sequencer groups
     - 1.000 ns
     - 10.0 ns
     - 30 ps
     - 8 ps
     - 453.5 / not read / 273.7 ps
   * - ``fabric_clk``
     - south, M5, west of the AXI group
     - 1.250 ns
     - 10.0 ns
     - 35 ps
     - 8 ps
     - 272.3 / not read / 154.9 ps

The mean register arrivals are those of ``make check-clocks`` on the final database of run base-16, measured from the clock pin on the extracted parasitics at SS and FF; the typical corner was not read. Timing carries 5% on-chip variation, early and late, on cells and nets, and 10% on the macros (see Estimates). The clocks were timed as propagated.

Port budgets count from the mean register arrival. An input budget of 450 ps means that the data must reach the pin at most 450 ps after the clock edge reaches the mean register of the block, which is the edge at the clock pin plus the arrival in the table. An output budget of 400 ps leaves the outside 400 ps from the pin to its capturing register, against the next edge at the same point. The top should therefore treat each clock pin of the block as a sink whose insertion delay is the mean register arrival of that clock, and balance its own registers against it.

The registers of a clock do not all see the mean. ``make check-clocks`` requires each register to lie within 40 ps of the mean of its clock at SS and FF (Lompoc-KC specification, section Clock tree). On base-16 ``fabric_clk`` met it (-13.9/+19.2 ps at SS), and ``core_clk`` did not (-35.1/+90.5 ps at SS): its read-port registers lie late, and its port registers lie up to 63.0 ps from the mean at SS.

Port budgets
------------

The block was timed and signed off with the budgets below. They hold at all three corners. Each input is driven through a BUFx2_ASAP7_75t_L, and each output drives 5 fF. The top must keep its drivers at least that strong and its loads at most that large, or time the block with the Liberty models at its own drivers and loads.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, max
     - output, max
   * - ``seqN_clause_valid``, ``seqN_clause_data``, ``seqN_bundle_valid``, ``seqN_bundle_data``
     - ``core_clk``
     - 450 ps
     - 
   * - ``seqN_clause_ready``, ``seqN_bundle_ready``
     - ``core_clk``
     - 
     - 550 ps
   * - ``aluN_operand``, ``aluN_operand_valid``
     - ``core_clk``
     - 
     - 400 ps
   * - ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - ``fabric_clk``
     - 550 ps
     - 
   * - ``axi_arvalid``, ``axi_araddr``, ``axi_arid``, ``axi_arlen``, ``axi_rready``
     - ``fabric_clk``
     - 
     - 550 ps
   * - ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to ``[11]``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[12]`` to ``[15]``, ``scan_out[12]`` to ``[15]``
     - ``fabric_clk``
     - 625 ps
     - 625 ps
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 500 ps, held at 0
     - 
   * - all ports in the shift mode
     - the clock of their domain, at 10 ns
     - 4.0 ns
     - 4.0 ns

All minimum budgets are 0. Input data must not change before the edge reaches the mean register of the block, and an output can change as soon as that edge has passed through its register. In the shift mode the resets are timed as ordinary inputs of their domains. In the functional mode they are asynchronous, as described below.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each goes only to a two-flop synchronizer in its own domain. The path from the pin to the first stage is bounded by one period of that domain's clock (1.0 ns and 1.25 ns) and has no hold check. The top can drive either reset from any source at any time. Both clocks must run during either reset, and each reset must stay low for at least 32 cycles of its own clock. The outputs during and after a reset, and the handshake that carries a reset to both sides of a crossing, are given in the interface specification (Lompoc-KC interface, section Resets).

With ``test_mode`` high the synchronizers are bypassed and the reset pins act directly, which gives the tester control of reset (Lompoc-KC interface, section Test mode).

Scan and test
-------------

All flip-flops except the first stages of the synchronizers are scan flip-flops, on 16 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. A chain stays within one clock domain and needs no lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - lengths in base-16
   * - 0 to 11
     - ``core_clk``
     - 679 (4 chains) and 680 (8 chains)
   * - 12 to 15
     - ``fabric_clk``
     - 543 (1 chain) and 544 (3 chains)

For a shift, ``scan_en`` and ``test_mode`` are both high and both clocks run at 10 ns (100 MHz). With ``scan_en`` high the clock gates pass each edge. In functional use both inputs are 0, and ``scan_out`` has no meaning. Each scan stage inverts, and a chain of odd length therefore returns its pattern inverted. The length of each chain is given in the chain list (``lompoc_kc.scan_chains.txt``) that ``make scan-netlist`` writes beside the views. In base-16 the scan shift simulation of the final netlist passed on all 16 chains with 780 shift cycles.

Only the functional and the shift mode are signed off. A capture cycle with ``test_mode`` high and ``scan_en`` low is not timed.

Each chain starts and ends at the registers of its domain nearest its pins, and each scan port has a buffer of its own at the pin.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (0.63, 0.70 and 0.77 V at SS, TT and FF). Their pins are the M8 and M9 straps of the grid, 1.6 um wide, in pairs with 3.2 um between the centres of VDD and VSS and 21.6 um from pair to pair.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps in base-16
     - extent
   * - M8
     - east-west
     - 6 VDD, 6 VSS (5 and 5 in the reduced revision)
     - core width, x = 1.08 to 243.432 um
   * - M9
     - north-south
     - 11 VDD, 12 VSS
     - core height

The M8 pairs count from the south core edge. In the reduced revision they keep their distance from the south edge, not from the north-west corner, and one pair fewer fits. The top connects to the M9 straps from above. Inside, the grid has M1 and M2 rails, an M5/M6 mesh at 5.4 um, M7 straps at 21.6 um, and M5 straps over each macro that join the M4 supply pins of the macros to the M6 mesh. Signals route on M2 to M7 only.

The static drop limit is 3% of the supply on each rail, from the supply of the chip to each cell. Sign-off of base-16 fed the block at its M9 straps and read 2.03% on VDD (14.2 mV) and 1.97% on VSS (13.8 mV) at TT, with 70.8 mW in the workload. In the chip the two levels split the limit between them. The grid of the top may therefore drop at most 0.97% (6.8 mV) on VDD and 1.03% (7.2 mV) on VSS between its supply and the M9 straps of the block. The drop analysis of the flow read 2.05% and 1.76% on the same layout at its own corner.

Revisions
---------

The reduced revision is built from the stitched netlist of the base. The placement and timing repair of the base are not carried over.

- The core loses 6 height steps (12.96 um) at its south end. The die is 12.96 um shorter and starts at 48.27% on RTL 277758f (run reduced-09).
- South pins keep their x positions and their order on the new south edge.
- North and west pins keep their positions counted from the north-west corner, as do the macros. In the coordinates of the die their y falls by 12.96 um.
- The M8 supply straps follow the core height, with 10 in the reduced revision against 12 in the base.
- The pin check (``make pin-check``) compares the two layouts pin by pin and fails on a moved, missing or reordered pin. It passed on the placed databases of runs reduced-03 and base-09 with 1,677 signal pins (394 west, 962 north, 321 south) and both supply pins matching. On the final layouts (reduced-13 against base-16) it passed with the same 1,677 signal pins and both supply pins.

The two revisions share the SDC, the port budgets and the pin order. The reduced revision keeps the base's chains, chain list and chain lengths, since it is built from the base's stitched netlist. Timing, drop and power of the reduced revision will come from its own run.

Estimates
---------

The SRAM macro ``fakeregfile_128x64`` has a typical Liberty view only. The SDC therefore derates its delays by 10% either way and its setup and hold times by 10% (Lompoc-KC specification, section Storage). The following figures rest on its timing or power and are estimates:

- the slack of each path into or out of the 16 macros, at all three corners, with the read delay of the macro (218 ps at its typical view) and the setup and hold times at its inputs
- the advance of about 60 ps of the macro clock pins on the register mean, and the hold buffering of the macro inputs that follows from it (Lompoc-KC specification, section Clock tree)
- any arc of the Liberty models whose path passes through a macro, at all three corners, as each file states at its top
- the 41.2 mW of the macros within the 69.4 mW of the base-07 workload (their share of base-16's 70.8 mW was not read), and with it the static drop figures above

In base-07 no data path runs from an input to a macro or from a macro to an output (checked on its final database at SS), because the inputs end and the outputs start at registers. The port arcs of the base-07 Liberty models therefore do not pass through a macro. The note in each file stands for later layouts.
