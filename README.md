# Lompoc-KC

Lompoc-KC is the constant cache of one GPU shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two copies of four banks (16 `fakeregfile_128x64` macros), locks the constant-buffer windows that each clause names in a shared lock table of 16 entries, and fetches missing windows from L2 over an AXI4 read port on an asynchronous fabric clock. Each engine takes one bundle of four reads per clock and delivers fifteen 32-bit operands six cycles later. The block is built flat in ASAP7 with OpenROAD-flow-scripts at 1.0 GHz on `core_clk` (SS, 0.63 V, 100 C, 5% OCV) and 800 MHz on `fabric_clk`.

![routed layout of the base revision, run base-07](runs/base-07-routed.png)

**Status: not signed off; release 1.0 not made.** The last whole sign-off ran on run base-07 (RTL 9ac6792): 23 of 30 checks pass, and setup, hold, routing, DRC, LVS, clock port skew and slew, data slew and the record stay open (signoff/pending). Since then the floorplan, the clock tree, the repair and the scan ports were reworked at their causes, and one RTL change was made after the freeze with sign-off's setup report as its reason (commit ce04f69). Run base-09 carries all of it through global routing and two router passes (3,290 markers left, half of base-07's); routing to the end and a new `make signoff` from a clean checkout are the next steps. The reduced revision is placed (run reduced-03) but not routed. See "Closed and open" below.

## Targets and results

| target | specification | base revision | reduced revision |
|---|---|---|---|
| setup, func (core 1.0 GHz, fabric 800 MHz) | met at SS, TT, FF | -20.6 ps at SS, +127.2 ps at TT, +207.8 ps at FF, worst over both clocks (base-07 sign-off) | not routed |
| hold, func | met at SS, TT, FF | -11.3 ps at SS, -33.7 ps at TT, -50.0 ps at FF, worst over both clocks (base-07 sign-off) | not routed |
| scan shift (100 MHz) | met | setup +1605.5 ps at SS; hold -72.4 ps at SS, -54.6 ps at TT, -50.0 ps at FF (base-07 sign-off) | not routed |
| starting utilization | 43% base, 48% reduced | 42.92% (base-07, RTL 9ac6792); 43.23% in the fixed outline (base-09, RTL ce04f69) | 48.42% (reduced-03, RTL ce04f69) |
| outline | about 2:1, at most 30,200 um2 (locked) | die 244.512 x 123.120 um, 30,104 um2; core 242.352 x 120.960 um | die 244.512 x 110.160 um (core 108.000 um high) |
| static IR drop | at most 3% per rail | 1.63% VDD, 1.79% VSS (base-07 sign-off) | not routed |
| SLVT share | at most 28% of cells | 9.35% of 67,975 cells (base-07 final layout) | not routed |
| signal routing on M1 to M7 | clean | M2 to M7 (M1 only inside cells); 6,057 router markers left (base-07, router stopped after two passes) | not routed |
| cells | about 50,000 | 56,585 synthesized (base-07); 67,975 placed and routed | same netlist |
| SRAM macros | 16 | 16 | 16 |
| reads per clock, conflict-free | 8 | 8.000 (workload run, bench on RTL ce04f69) | same RTL |
| request-to-operand latency | at most 6 cycles | 6 (same run) | same RTL |
| pin check against the base | north, west, east unchanged; south order and x | n/a | pass on the placed layouts (reduced-03 against base-09) |
| equivalence | RTL to netlist; reduced to base | pass (base-07 sign-off) | not run |
| DRC | no class beyond a stock block's | 162 markers beyond a stock block's (base-07 sign-off) | not run |
| LVS | clean | 362 shorts (base-07 sign-off) | not run |

Base-07 figures come from the frozen RTL (commit 9ac6792) and the flow named in runs/base-07-routed.rst; bench figures from `make function` on commit ce04f69. The README was brought up to date at the commit that last changed it. Stage figures (placement, clock tree and global-route slack, clock windows, router markers) are kept in runs/runs.csv and the run records.

## Using it

The tools are the installed ones: Verilator, Icarus Verilog, Yosys (with its SystemVerilog reader), OpenROAD-flow-scripts for ASAP7, KLayout and the `signoff` command, which is the project's sign-off and is required. `rumur` (Debian package) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, the four-state simulation, `signoff` lock, design, bench, mutants and coverage, the flow through global placement with its gate, `signoff --early` and the floorplan and scan checks, then the reduced revision's floorplan with its early check, start utilization and pin check |
| `make bench` | `signoff run signoff/lompoc_kc.toml --only lock,design,bench` |
| `make model` | the two Murphi models of the lock-table protocol |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages; `REVISION=reduced` for the reduced revision |
| `make views` | the hand-off views from the final database: netlist, DEF, LEF, SPEF, Liberty at SS, TT and FF, an SDC per mode, GDS and the pin table |
| `make check-clocks` | every register within 40 ps of its clock's mean arrival at both corners (the clock-tree window of the specification) |
| `make pin-check REVISION=reduced` | the reduced revision's pins against the base's, pin by pin |
| `make scan-shift` | the scan shift simulation through all 16 chains of the final netlist |
| `make signoff` | the whole flow to GDS and the views, then `signoff` and the project's own checks; fails on any failure |

The test command of CI is `bash .ci/run`. For the reduced revision CI runs sign-off's early check on its floorplanned database (`2_floorplan.odb`), made from a netlist written out of the base's CI database; that database holds everything the revision changes (outline, rows, taps and pins).

## Documents

- doc/spec.rst: the plan, with the floorplan and clocking
- doc/interface.rst: ports, packets, registers and behaviour, enough to verify from
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the testbench runs and their coverage of the specification
- doc/protocol.rst: the protocol models
- doc/integration.rst: integration notes for both revisions
- runs/: the table of runs and a record of each run that decided something

## Closed and open

Closed:

- the interface specification, the plan, and the review table, with finding M1 (six clause slots) and the review of the band above the macros (P1 to P9);
- the RTL of every unit at full size, `LOCK_ENTRIES` = 16, frozen at commit 9ac6792 with one change since, at ce04f69 (runs/rtl-size-load.rst);
- the reference model and the self-checking testbench: all runs pass on ce04f69, 8.0 reads per clock at 6 cycles, coverage 100% of lines and branches, mutants 2 of 2 items with three listed survivors (`make function`);
- gate-level simulation, equivalence, crossings, structure, power and IR drop on the routed layout of base-07;
- the four-state check; the scan shift simulation through all 16 chains;
- constraints by mode, with every Gray pointer and flag bounded by the shorter period;
- every scan port behind its own port buffer, each chain starting and ending at its domain's flops nearest its pins;
- the clock tree's macro taps behind buffers (core_clk before repair: -68/+82 ps in base-07, -37.5/+37.6 ps on base-08a's placement), and leaf nets split so that no clock pin exceeds 40 ps at SS on the placement estimate (base-09: 39.9 ps);
- repair on global-route parasitics with slew first and a 15 ps setup margin, and hold repair repeated while it gains (base-09 after the tree: setup +0.7 ps, hold 0.0 ps, TNS 0);
- global routing with capacities that show the crowd above the macros: no overflow in base-08, base-09 and reduced-03;
- the reduced revision's outline, placement and pin check on placed layouts (run reduced-03); its CI step (`make ci-reduced`);
- hand-off views at SS, TT and FF with per-mode SDC and pin table, tried on base-07's final database, and the integration notes.

Open (each with its figure in signoff/pending where `signoff` judges it):

- the whole sign-off of the reworked base revision: run base-09 has reached global routing; its detailed routing, and then one `make signoff` from a clean checkout, are next. Until then the sign-off figures above are base-07's, and signoff/pending lists them;
- setup on the clock-gate enables that come from the west ports: the gates' clock pins arrive up to about 170 ps before the mean register arrival, which the port budget counts from, so `seqN_clause_data` to the header and skid gates' enables read -91.6 ps at global route in base-09 before repair; the repair there reached +15.1 ps (its margin), and the stage ends at +5.2 ps setup and -9.7 ps hold after legalization (runs/base-09-closure.rst), so these paths are closed by sizing, not by structure;
- the clock-tree window: base-09 after the tree reads -41.6/+53.1 ps at SS against the specification's 40 ps (port registers within 45.3 ps of the mean, inside sign-off's 50 ps), so `make check-clocks` fails on it; the clock-gate balance step added since (commit d2245bd) takes base-09's tree to -32.8/+24.1 ps, tried on the tree stage only;
- the crowd above the macros: a taller band (13 steps) did not spread the read-port registers, multiplexers and crossbar, which the placer keeps within about 17 um of the row (runs/base-08-band.rst); with padding and the global-route capacities the router left 24,230 markers after its first pass and 3,290 after its second in base-09, against base-07's 32,833 and 6,744; its later passes were stopped by the end of the session, so routing to zero markers is not shown yet;
- the reduced revision beyond placement, its equivalence to the base and its sign-off; release 1.0;
- the locked limits give `cells = 100000`, while the requirements estimate about 50,000 cells, so the size check is looser than the requirement.
