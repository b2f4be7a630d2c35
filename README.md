# Lompoc-KC

Lompoc-KC is the constant cache of one GPU shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two copies of four banks (16 `fakeregfile_128x64` macros), locks the constant-buffer windows that each clause names in a shared lock table of 16 entries, and fetches missing windows from L2 over an AXI4 read port on an asynchronous fabric clock. Each engine takes one bundle of four reads per clock and delivers fifteen 32-bit operands six cycles later. The block is built flat in ASAP7 with OpenROAD-flow-scripts at 1.0 GHz on `core_clk` (SS, 0.63 V, 100 C, 5% OCV) and 800 MHz on `fabric_clk`.

![placed layout of the base revision, run base-07](runs/base-07-placed.png)

**Status: not signed off.** Run base-07 took the frozen RTL (commit 9ac6792) to a routed database and GDS, with the router stopped after two passes and 6,744 markers left, and `make signoff` ran the views, the project's checks and the whole `signoff` on it. It passes 23 of the 30 checks; setup misses by 20.6 ps at SS and hold by up to 72.4 ps, and routing, DRC, LVS, the clock tree's port skew and slew, data slew and the record are open (signoff/pending). See "Closed and open" below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| reads per clock, conflict-free | 8.0 | 8.000 (8.000 on long clauses and on clauses of 1 to 4 bundles) | `signoff --only lock,design,bench`, `+test=workload`, bench ee47b68 |
| request-to-operand latency | at most 6 cycles | 6 | same run |
| bench runs passing on the RTL | all | 11 of 11 | bench ee47b68; `.ci/run` at a63939e |
| gate-level runs on the synthesized and final netlists | all, from three random starts and all ones | all 22 runs pass on both | `make signoff`, run base-07, bench ee47b68 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | `signoff --only mutants,coverage`, bench ee47b68 |
| line and branch coverage | 90% | 100% (430 lines, 183 branches) | same run |
| cells (synthesis) | about 50,000 | 54,751 with six clause slots (10,351 flip-flops); 56,601 with the early clock-gate enables | runs/lock_entries.rst; RTL 9ac6792 |
| starting utilization, base | 43% | 42.92% (core 242.352 x 120.960 um, 56 steps of 2.16 um; strip 6 steps for 48.08%) | runs base-06 and base-07, RTL 9ac6792 |
| placed setup slack, ideal clocks | -50 ps or better | -9.7 ps core_clk (SS, 5% OCV, placement density 0.45) | run base-07 |
| global-route overflow | 0 | 0 (31.6% of M2 to M7 in use) | run base-07 |
| SLVT share | at most 28% of cells | 10.98% at global placement | CI flow, commit a63939e |
| setup slack after the tree, estimated wires | 0 | -131.1 ps before repair, +0.7 ps after | run base-07 |
| setup slack at global route | 0 | -85.0 ps before repair there, -7.1 ps after (TNS -31 ps) | run base-07 |
| hold slack after the tree / at global route | 0 | -93.9 ps / -56.4 ps (scan links behind early clock-gate groups) | run base-07 |
| macro clock pins ahead of the register mean | about 60 ps | 20 to 113 ps | run base-07 |
| detailed-routing markers | 0 | 32,833 after the router's first pass, 6,744 after its second (most in the band above the macros) | run base-07 |
| starting utilization, reduced | 48% | 48.21%, north, west and south pins and macros unchanged | run reduced-02 (three-slot RTL), commit 6f22a4b |
| setup slack, extracted, func | 0 | -20.6 ps at SS, +207.8 ps at FF | `make signoff`, run base-07 |
| hold slack, extracted | 0 | func -11.3 ps (SS), -50.0 ps (FF); shift -72.4 ps (SS), -50.0 ps (FF) | same run |
| static IR drop | at most 3% per rail | 1.63% VDD, 1.79% VSS | same run |
| power in the workload | (IR at 2 mW a macro) | 69.4 mW (41.2 mW macros, 7.5 mW clock, 2.2 mW leakage) | same run |
| scan shift through every chain of the final netlist | pass | 16 chains, 780 shift cycles, pass | same run |
| SLVT share, final layout | at most 28% of cells | 9.35% (6,359 of 67,975 cells) | same run |
| DRC, LVS, routing | clean | open (see runs/base-07-routed.rst) | same run |

Figures of run base-07 come from the frozen RTL (commit 9ac6792) and the flow of the commits named in runs/runs.csv; runs/base-07-routed.rst has the details and runs/base-05-first-routed-pass.rst the earlier pass.

## Using it

The tools are the installed ones: Verilator, Icarus Verilog, Yosys (with its SystemVerilog reader), OpenROAD-flow-scripts for ASAP7, KLayout and the `signoff` command, which is the project's sign-off and is required. `rumur` (Debian package) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, the four-state simulation, `signoff` lock, design, bench, mutants and coverage, the flow through global placement with its gate, `signoff --early` and the floorplan and scan checks |
| `make bench` | `signoff run signoff/lompoc_kc.toml --only lock,design,bench` |
| `make model` | the two Murphi models of the lock-table protocol |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages; `REVISION=reduced` for the reduced revision |
| `make views` | the hand-off views (netlist, DEF, LEF, SPEF, Liberty for each corner, SDC, GDS) from the final database |
| `make scan-shift` | the scan shift simulation through all 16 chains of the final netlist |
| `make signoff` | the whole flow to GDS and the views, then `signoff` and the project's own checks; fails on any failure |

The test command of CI is `bash .ci/run`.

## Documents

- doc/spec.rst: the plan, with the floorplan and clocking
- doc/interface.rst: ports, packets, registers and behaviour, enough to verify from
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the testbench runs and their coverage of the specification
- doc/protocol.rst: the protocol models
- runs/: the table of runs and a record of each run that decided something

## Closed and open

Figures above come from the runs named in the table; the README was last brought up to date at the commit that changed it.

Closed:

- the interface specification, the plan, and the review table, with finding M1 (short clauses held below the bundle rate by three clause slots; six slots now);
- the RTL of every unit at full size, `LOCK_ENTRIES` = 16 from measured synthesis counts (runs/lock_entries.rst), six clause slots per engine, frozen at commit 9ac6792;
- the reference model and the self-checking testbench: all eleven runs pass, the workload gives 8.0 reads per clock at 6 cycles, mutants and coverage meet their bars and run in CI (`make function`);
- gate-level simulation of the synthesized and final netlists from three random starts and all ones, equivalence, crossings, structure, power and IR drop on the routed layout (run base-07);
- the four-state Icarus check; the scan shift simulation through all 16 chains of the stitched netlist (`make scan-shift`);
- constraints by mode, floorplan, macro and pin placement, power grid, scan swap and stitching;
- the clock-tree hooks: the SDC read again with the tree built, macro clock gates split and tapped early from the register tree, setup and hold repair after the tree and on global-route parasitics;
- the crossings list and the structure allowances in the sign-off configuration (crossings passes on the placed netlist);
- the two Murphi models of the lock-table protocol (`make model`, doc/protocol.rst);
- `signoff --early` on the placed database passes its checks;
- `make signoff` runs end to end on a routed database and GDS (run base-07), with the hand-off views written from it.

Open (each with its figure in signoff/pending where `signoff` judges it):

- the clock tree: the tree builder balances the 162 register clock gates against the ungated flip-flops at the gates' pins, so gated groups land from -28 to +45 ps around the ungated mean and share only the clock port with them; this costs about 120 ps of setup on the lock table's paths before repair and leaves hold misses on scan links (runs/base-07-routed.rst);
- setup at global route (-7.1 ps) and hold (-56.4 ps, scan links into the operand registers), which the repair left;
- detailed routing: the router, stopped after two passes, leaves 6,744 markers, mostly M2 end-of-line keep-outs, crowded in the band of read-port, crossbar and operand registers above the macros (runs/base-07-routed.rst);
- the open items of the first whole sign-off run (`make signoff`, run base-07): routing (6,057 markers, 649 shorts), DRC (162 markers beyond a stock block's), LVS (362 shorts), slack, clock port skew and slew, data slew at scan ports, and the record, each with its figure in signoff/pending;
- the reduced revision beyond placement (it was placed with the three-slot RTL and must start again from the frozen netlist);
- the locked limits give `cells = 100000`, while the requirements estimate about 50,000 cells; the size check is therefore looser than the requirement.
