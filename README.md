# Lompoc-KC

Lompoc-KC is the constant cache of one GPU shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two copies of four banks (16 `fakeregfile_128x64` macros), locks the constant-buffer windows that each clause names in a shared lock table of 16 entries, and fetches missing windows from L2 over an AXI4 read port on an asynchronous fabric clock. Each engine takes one bundle of four reads per clock and delivers fifteen 32-bit operands six cycles later. The block is built flat in ASAP7 with OpenROAD-flow-scripts at 1.0 GHz on `core_clk` (SS, 0.63 V, 100 C, 5% OCV) and 800 MHz on `fabric_clk`.

![routed layout of the base revision, run base-18](runs/base-18-routed.png)

**Status: not signed off; release 1.0 not made.** The lock table's allocator was changed after layout (commit 700d7dc, runs/rtl-allocator.rst): a miss now asks only in a cycle in which it can allocate, so the two engines' allocations alternate, and an engine whose miss finds no allocatable entry holds off the other engine's hits, so one engine can no longer keep the other's clause waiting. The bench passes on the changed RTL (8.0 reads per clock at 6 cycles). Both revisions of that RTL have been through `make signoff`, and neither passes. The base (run base-18, commit f12b2a7, runs/base-18-layout.rst) failed on hold at FF alone (-4.4 ps on 4 endpoints). The reduced revision (run reduced-19, commit f3d1796, runs/reduced-19-signoff.rst) met setup and data slew and failed on hold (-20.0 ps at FF), port-register skew (63.5 ps at SS) and clock-pin slew (132.4 ps at TT), all at the west edge, where the ECO stage split clock leaves whose lateness lies in their parent net. The ECO stage's hold margin is 10 ps from commit f3d1796; the base is being laid out again with it as run base-19, which has been routed to no marker.

The table below gives the figures of those two runs.

## Targets and results

Base figures are from run base-18 (`make signoff NUM_CORES=8` of commit f12b2a7 from an empty build, RTL of commit 700d7dc), read by sign-off on the ECO stage's final database (runs/base-18-layout.rst). Reduced figures are from run reduced-19 (`make signoff REVISION=reduced NUM_CORES=8` of commit f3d1796 on the placement, tree and global route of run reduced-18, same RTL; runs/reduced-19-signoff.rst).

| target | specification | base revision | reduced revision |
|---|---|---|---|
| setup, func (core 1.0 GHz, fabric 800 MHz) | met at SS, TT, FF | +5.4 ps at SS, +151.6 ps at TT, +215.1 ps at FF | +11.4 ps at SS, +143.4 ps at TT, +213.8 ps at FF |
| hold, func | met at SS, TT, FF | +3.7 ps at SS, +0.5 ps at TT, -4.4 ps at FF (4 endpoints) | +4.1 ps at SS, -10.8 ps at TT (4 endpoints), -20.0 ps at FF (22) |
| scan shift (100 MHz) | met | setup +5107.4 ps at SS, hold as in func (-4.4 ps at FF); the scan shift simulation passes through all 16 chains | setup +5065.9 ps at SS, hold as in func; the scan shift simulation passes through all 16 chains |
| starting utilization | 43% base, 48% reduced | 43.02% in the fixed outline | 48.18% |
| outline | about 2:1, at most 30,200 um2 (locked) | die 244.512 x 123.120 um, 30,104 um2; core 242.352 x 120.960 um | die 244.512 x 110.160 um (core 108.000 um high) |
| static IR drop | at most 3% per rail | 1.81% VDD, 1.70% VSS at 70.0 mW (workload activity at TT) | 1.72% VDD, 1.70% VSS at 69.1 mW |
| SLVT share | at most 28% of cells | 9.40% of 67,467 cells | 8.95% of 69,154 cells |
| signal routing on M1 to M7 | clean | M2 to M7 (M1 only inside cells), no router marker, sign-off's routing check passes | M2 to M7, no router marker, sign-off's routing check passes |
| data slew, capacitance, fanout | sign-off's limits | pass: slew 311.3 ps at worst at SS (limit 320 ps), capacitance 17.86 fF (limit 23.04 fF), fanout | pass: slew 308.8 ps at worst at SS, capacitance 18.87 fF, fanout |
| cells | about 50,000 | 56,752 synthesized (sign-off's count), 67,467 placed and routed | the base's stitched netlist (59,030 cells by sign-off's count), 69,154 placed and routed |
| SRAM macros | 16 | 16 | 16 |
| reads per clock, conflict-free | 8 | 8.000 (workload run of sign-off's bench) | same RTL |
| request-to-operand latency | at most 6 cycles | 6 (same run) | same RTL |
| clock tree | every register within 40 ps of its clock's mean (specification); port registers within sign-off's 50 ps | core_clk -59.7/+52.6 ps at SS and -38.6/+31.8 ps at FF (project check fails), fabric_clk -14.8/+14.3 ps; port registers within 46.1 ps at SS; clock-pin slew 50.8 ps at TT (limit 60 ps) | core_clk -42.7/+79.7 ps at SS and -32.1/+62.9 ps at FF (project check fails), fabric_clk -21.4/+24.5 ps; port registers up to 63.5 ps at SS (sign-off fails, 5 of 2,503 over 50 ps); clock-pin slew 132.4 ps at TT on 2 pins (sign-off fails) |
| pin check against the base | north, west, east unchanged; south order and x | n/a | not run on reduced-19: base-19 has no final layout yet; passed on the final layouts of reduced-14 against base-17 (1,677 signal pins) |
| equivalence | RTL to netlist; reduced to base | pass | pass against the base's stitched netlist, and the frozen logic check passes |
| DRC | no class beyond a stock block's | pass (32,522 markers in rules that stock blocks break too) | pass (31,602 markers in rules that stock blocks break too) |
| LVS | clean | pass | pass |

The README's figures were last brought up to date at the commit that changed it last; stage figures (placement, clock tree and global-route slack, clock windows, router passes) are in runs/runs.csv and the run records.

## Using it

The tools are the installed ones: Verilator, Icarus Verilog, Yosys (with its SystemVerilog reader), OpenROAD-flow-scripts for ASAP7, KLayout and the `signoff` command, which is the project's sign-off and is required. `rumur` (Debian package) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, the four-state simulation, `signoff` lock, design, bench, mutants and coverage, the flow through global placement with its gate, `signoff --early` and the floorplan and scan checks, then the reduced revision's floorplan with its early check, start utilization and pin check |
| `make bench` | `signoff run signoff/lompoc_kc.toml --only lock,design,bench` |
| `make model` | the two Murphi models of the lock-table protocol |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages; `REVISION=reduced` for the reduced revision |
| `make eco` | the ECO stage on the final database into variant `eco`: an input that meets every limit is kept as it is; otherwise clock gates whose registers are late are taken one level up the tree, clock leaves are split again, the SDC is read again on the changed tree, slew, capacitance, setup and hold are repaired on the input's own extraction, drivers that are still too slow upsized, loads still over the slew limit given a buffer at their centre, and every signal net routed again from the guides; `ECO_REPAIR=0` only renames nets that share an instance's name |
| `make views` | the hand-off views from the final database: netlist, DEF, LEF, SPEF, Liberty at SS, TT and FF, an SDC per mode, GDS and the pin table |
| `make check-clocks` | every register within 40 ps of its clock's mean arrival at both corners (the clock-tree window of the specification) |
| `make pin-check REVISION=reduced` | the reduced revision's pins against the base's, pin by pin |
| `make scan-shift` | the scan shift simulation through all 16 chains of the final netlist |
| `make signoff` | the whole flow to GDS, the ECO stage and the views of its result, then `signoff` and the project's own checks; fails on any failure. Each group of stages (synthesis, placement, tree, global route, route, ECO) is judged by the content of its inputs, so results of unchanged groups in `build/` are kept and a run stopped part way goes on where it stopped |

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

Layout figures below are from run base-18 (RTL 700d7dc) unless another run is named.

Closed:

- the interface specification, the plan, and the review table, with finding M1 (six clause slots) and the review of the band above the macros (P1 to P9);
- the RTL of every unit at full size, `LOCK_ENTRIES` = 16, frozen at commit 9ac6792 with three changes since, at ce04f69 (runs/rtl-size-load.rst), 277758f (runs/rtl-gate-enables.rst) and 700d7dc, the allocator (runs/rtl-allocator.rst, review findings A1 to A7);
- the reference model and the self-checking testbench on RTL 700d7dc: all 12 runs pass, 8.0 reads per clock at 6 cycles, coverage and mutants pass (sign-off's lock, design, bench, mutants and coverage groups on commit b2a6503: 16 of 16 bench items, 3 of 3 coverage items, 2 of 2 mutant items), with mutants 11, 92 and 96 surviving for the reasons in the verification notes;
- the protocol models with the allocator as built, including the bound on the other engine's locks while a miss waits (`make model`, 7 min 49 s);
- one `make signoff` of the base revision from an empty build, in one run: base-18 took 7 h 48 min at eight threads (tree 48 min, global route 2 h 12 min, detailed route 1 h 47 min, ECO stage with its route and the views about 1 h 55 min, the project's checks and `signoff run` about 50 min);
- setup at SS, TT and FF in the functional and shift modes on the final database with extracted parasitics (base-18, and base-16 and base-17 before the allocator change); hold at every corner on base-16;
- data slew, capacitance and fanout (base-18: 311.3 ps at worst against 320 ps), after the ECO stage's slew residue step;
- routing to zero markers with no antenna violation, DRC and LVS, equivalence, gate-level simulation, structure, crossings, power and IR drop (1.81% VDD, 1.70% VSS at 70.0 mW);
- constraints by mode, with every Gray pointer and flag bounded by the shorter period; sign-off's exceptions, constrained, sdc and goals checks pass;
- every scan port behind its own port buffer, each chain starting and ending at its domain's flops nearest its pins;
- the four-state check, the scan shift simulation through all 16 chains, start utilization (43.02%), SLVT share (9.40%) and the floorplan check on base-18's final layout;
- port-register skew: every port register within 46.1 ps of the mean at SS (limit 50 ps) on base-18;
- the reduced revision of RTL 700d7dc (reduced-19): setup at every corner and mode, data slew and capacitance (the 304 ps slew target closed reduced-14's 11 pins), routing, DRC, LVS, IR drop, equivalence to the base netlist and the frozen logic check; before the allocator change reduced-14 also met hold, port-register skew and the clock window;
- the reduced revision's outline, placement and pin check on placed layouts (run reduced-03); its CI step (`make ci-reduced`); its placement keeps the base's scan chains and chain list (run reduced-09, floorplan check passes);
- the gate-enable equivalence proof on RTL 700d7dc against itself with every gate opened only on its exact write (2,940 points, 409 s, runs/rtl-allocator.rst);
- the locked limits with `cells = 50000` for both revisions, and pending rows keyed on the items that fail;
- hand-off views at SS, TT and FF with per-mode SDC and pin table (each Liberty view written with its own corner alone), and the integration notes.

Open (each with its figure in signoff/pending where `signoff` judges it):

- hold on base-18: -4.4 ps at FF on 4 endpoints (+3.7 ps at SS, +0.5 ps at TT). The ECO stage repaired them to its 3 ps margin on its estimate, and the new route of every signal net took up to 7.4 ps. The margin is 10 ps from commit f3d1796; base-19 lays the base out again with it (placement to detailed route as base-18's, the route with no marker) and has not reached the ECO stage;
- the reduced revision (reduced-19): hold -20.0 ps at FF (22 endpoints) and -10.8 ps at TT, port-register skew 63.5 ps at SS and clock-pin slew 132.4 ps at TT, all at the west edge. The tree hangs engine 0's west-edge register leaves on one parent net 50 um from its driver, and the ECO stage's window rule split those leaves, which loaded that parent further; a leaf split mends a slow leaf wire, not lateness above the leaf. The pin check of reduced-19 waits for base-19's final layout;
- the project's clock window: core_clk -59.7/+52.6 ps at SS (limit 40 ps) on base-18. The fixes tried are the tree stage's gate balance, the ECO stage's leaf splits and delays (commits ca78d2e, 27e3697) and its gate taps (commit 5c71bb9). On base-18 the taps took engine 0's read-port groups 1 and 2 one level up and they landed about 20 ps earlier than expected; the late side is engine 0's header slots, whose gates have no earlier net above them;
- a whole sign-off run is longer than a working session, and only one detailed route fits in the machine's 47 GB at a time (27 to 33 GB each);
- the record of both revisions (runs/signoff.csv), which a sign-off run with `--record` writes once everything else passes, and release 1.0.
