# Lompoc-KC

Lompoc-KC is the constant cache of one GPU shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two copies of four banks (16 `fakeregfile_128x64` macros), locks the constant-buffer windows that each clause names in a shared lock table of 16 entries, and fetches missing windows from L2 over an AXI4 read port on an asynchronous fabric clock. Each engine takes one bundle of four reads per clock and delivers fifteen 32-bit operands six cycles later. The block is built flat in ASAP7 with OpenROAD-flow-scripts at 1.0 GHz on `core_clk` (SS, 0.63 V, 100 C, 5% OCV) and 800 MHz on `fabric_clk`.

![placed layout of the base revision, run base-05](runs/base-05-placed.png)

**Status: not signed off.** The base revision has been through the clock tree and global routing (run base-05); detailed routing, the GDS and the first whole `signoff` run are not done. See "Closed and open" below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| reads per clock, conflict-free | 8.0 | 8.000 (8.000 on long clauses and on clauses of 1 to 4 bundles) | `signoff --only lock,design,bench`, `+test=workload`, commit 741af5c |
| request-to-operand latency | at most 6 cycles | 6 | same run |
| bench runs passing on the RTL | all | 11 of 11 | same run; `.ci/run` at c6bc1d7 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | `make function`, commit 741af5c |
| line and branch coverage | 90% | 100% (417 lines, 168 branches) | same run |
| cells (synthesis) | about 50,000 | 54,751 with six clause slots (10,351 flip-flops); 56,601 with the early clock-gate enables | runs/lock_entries.rst; RTL 9ac6792 |
| starting utilization, base | 43% | 42.95% (core 239.760 x 120.960 um, 56 steps of 2.16 um; strip 6 steps for 48.10%) | run base-05, RTL 235e760 |
| placed setup slack, ideal clocks | -50 ps or better | +66.6 ps core_clk, +95.9 ps fabric_clk (SS, 5% OCV) | run base-05 |
| global-route overflow | 0 | 0 after placement and after the clock tree | run base-05 |
| SLVT share | at most 28% of cells | 12.86% after placement | run base-05 |
| setup slack after the tree, estimated wires | 0 | -96.2 ps core_clk (setup repair skipped in this pass), TNS -1.07 ns | run base-05, flow c6bc1d7 |
| setup slack at global route | 0 | -137.1 ps core_clk (lock-table clock-gate enables), +12.4 ps fabric_clk | run base-05 |
| hold slack after the tree / at global route | 0 | -0.1 ps / -37.2 ps (scan links) | run base-05 |
| macro clock pins ahead of the register mean | about 60 ps | 46 to 91 ps | run base-05 |
| setup after the tree with the early gate enables | 0 | -49.5 ps before repair, -16.0 ps after 190 repair iterations (stopped) | run base-06, RTL 9ac6792 |
| starting utilization, reduced | 48% | 48.21%, north, west and south pins and macros unchanged | run reduced-02 (three-slot RTL), commit 6f22a4b |
| detailed routing, DRC, LVS, IR drop, power, timing with parasitics | sign-off | not run | |

Figures of run base-05 come from the RTL of commit 235e760. The RTL has since changed once, to move the lock table's clock-gate enables early (9ac6792, proved equivalent to the earlier lock table by `scripts/gate_enable_equiv.sh`), so the next run starts from that.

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
- the RTL of every unit at full size, `LOCK_ENTRIES` = 16 from measured synthesis counts (runs/lock_entries.rst), six clause slots per engine;
- the reference model and the self-checking testbench: all eleven runs pass, the workload gives 8.0 reads per clock at 6 cycles, mutants and coverage meet their bars and run in CI (`make function`);
- the four-state Icarus check; the scan shift simulation through all 16 chains of the stitched netlist (`make scan-shift`);
- constraints by mode, floorplan, macro and pin placement, power grid, scan swap and stitching, placement at the real clocks with setup met (run base-05);
- the clock-tree hooks: the SDC read again with the tree built, macro clock gates split and tapped early from the register tree (runs/base-05-first-routed-pass.rst);
- the crossings list and the structure allowances in the sign-off configuration (crossings passes on the placed netlist);
- the two Murphi models of the lock-table protocol (`make model`, doc/protocol.rst);
- `signoff --early` on the placed database passes its checks.

Open (each with its figure in signoff/pending where `signoff` judges it):

- setup after the tree: the lock table's clock-gate enables missed by up to 137 ps at global route in run base-05; with the RTL change that moves them early (9ac6792), run base-06 starts at -49.5 ps on the gated registers' load selects and its repair had reached -16.0 ps when the session ended; setup repair after the tree is still switched off in `flow/config.mk`;
- hold at global route (-37 ps on scan links) and registers on port paths behind clock gates, whose clock comes later than the mean arrival;
- detailed routing (run base-05 was in its second router iteration with 16,448 markers when the session ended), the final database and GDS, the hand-off views from them (`make views` has run only on an unrouted database), and the first whole `signoff` run with `make signoff`;
- gate-level simulation, equivalence, power, IR drop, DRC and LVS, which all need the routed layout;
- RTL freeze, which follows the routed sign-off run;
- the reduced revision beyond placement (it was placed with the three-slot RTL and must start again from the frozen netlist);
- the locked limits give `cells = 100000`, while the requirements estimate about 50,000 cells; the size check is therefore looser than the requirement.
