# Lompoc-KC

Lompoc-KC is the constant cache of one GPU shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two copies of four banks (16 `fakeregfile_128x64` macros), locks the constant-buffer windows that each clause names in a shared lock table of 16 entries, and fetches missing windows from L2 over an AXI4 read port on an asynchronous fabric clock. Each engine takes one bundle of four reads per clock and delivers fifteen 32-bit operands six cycles later. The block is built flat in ASAP7 with OpenROAD-flow-scripts at 1.0 GHz on `core_clk` (SS, 0.63 V, 100 C, 5% OCV) and 800 MHz on `fabric_clk`.

![routed layout of the base revision, run base-17](runs/base-17-routed.png)

**Status: not signed off; release 1.0 not made.** The lock table's allocator was changed after layout (commit 700d7dc, runs/rtl-allocator.rst): a miss now asks only in a cycle in which it can allocate, so the two engines' allocations alternate, and an engine whose miss finds no allocatable entry holds off the other engine's hits, so one engine can no longer keep the other's clause waiting. The bench passes on the changed RTL (16 of 16 runs with the new `test=fairness`, 8.0 reads per clock at 6 cycles). Both revisions are being laid out again from synthesis of that RTL: run base-18 (`make signoff` of commit f12b2a7) and run reduced-18 have reached the global route and the detailed route (see Closed and open); neither has been through sign-off.

The figures in the table below are therefore of the layouts of the RTL before the change (commit 277758f): runs base-17 (runs/base-17-eco.rst) and reduced-14 (runs/reduced-14-eco.rst). Base-17's sign-off met setup at every corner and mode and failed on hold (65 endpoints at FF, down to -8.8 ps); reduced-14's met setup and hold and left data slew on 11 pins open.

## Targets and results

Base figures are from run base-17 (commit 5c71bb9, on the RTL before the allocator change; synthesis and placement of run base-14, tree and route of run base-15 at commit 2e61161, RTL of commit 277758f), read by sign-off on the ECO stage's final database (runs/base-17-eco.rst). Reduced figures are from run reduced-14 (runs/reduced-14-eco.rst).

| target | specification | base revision | reduced revision |
|---|---|---|---|
| setup, func (core 1.0 GHz, fabric 800 MHz) | met at SS, TT, FF | +2.7 ps at SS, +200.4 ps at TT, +248.7 ps at FF | +0.9 ps at SS, +148.0 ps at TT, +211.5 ps at FF |
| hold, func | met at SS, TT, FF | -6.7 ps at SS, -2.4 ps at TT, -8.8 ps at FF (7, 3 and 65 endpoints); base-16 met it (+2.9, +5.6, +0.5 ps) | +1.6 ps at SS, +5.4 ps at TT, +0.8 ps at FF |
| scan shift (100 MHz) | met | setup +1551.3 ps, hold -6.7 ps at SS (-8.8 ps at FF, the same endpoints as in func); the scan shift simulation passes through all 16 chains | setup +1533.9 ps, hold +1.6 ps at SS (+0.8 ps at FF); the scan shift simulation passes |
| starting utilization | 43% base, 48% reduced | 43.09% in the fixed outline | 48.27% (final layout) |
| outline | about 2:1, at most 30,200 um2 (locked) | die 244.512 x 123.120 um, 30,104 um2; core 242.352 x 120.960 um | die 244.512 x 110.160 um (core 108.000 um high) |
| static IR drop | at most 3% per rail | 1.85% VDD, 1.93% VSS at 70.2 mW (workload activity at TT) | 2.17% VDD, 2.23% VSS at 68.9 mW |
| SLVT share | at most 28% of cells | 10.43% of 67,513 cells | 10.58% of 65,887 cells |
| signal routing on M1 to M7 | clean | M2 to M7 (M1 only inside cells), no router marker, sign-off's routing check passes | M2 to M7, no router marker, sign-off's routing check passes |
| data slew, capacitance, fanout | sign-off's limits | slew over 320 ps on one pin at SS (323.5 ps); capacitance and fanout pass | slew over 320 ps on 11 pins at SS (326.8 ps); capacitance (22.18 fF at worst against 23.04 fF) and fanout pass |
| cells | about 50,000 | 56,794 synthesized, 67,513 placed and routed | base's netlist, 65,887 placed and routed |
| SRAM macros | 16 | 16 | 16 |
| reads per clock, conflict-free | 8 | 8.000 (workload run) | same RTL |
| request-to-operand latency | at most 6 cycles | 6 (same run) | same RTL |
| clock tree | every register within 40 ps of its clock's mean (specification); port registers within sign-off's 50 ps | core_clk -54.9/+55.4 ps at SS, fabric_clk -13.7/+19.9 ps; port registers within 29.0 ps at SS; clock-pin slew 57.4 ps at TT (limit 60 ps) | core_clk -35.2/+36.5 ps at SS, -31.4/+24.9 ps at FF, fabric_clk -12.0/+11.3 ps; port registers within 33.5 ps at SS; clock-pin slew 45.1 ps at TT |
| pin check against the base | north, west, east unchanged; south order and x | n/a | pass on the final layouts, 1,677 signal pins (reduced-13 against base-16; reduced-14 against base-17) |
| equivalence | RTL to netlist; reduced to base | pass | pass against the base's stitched netlist, and the frozen logic check passes |
| DRC | no class beyond a stock block's | pass (33,786 markers in rules that stock blocks break too) | pass (31,144 markers in rules that stock blocks break too) |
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

Layout figures below are from run base-17 (RTL before the allocator change) unless another run is named.

Closed:

- the interface specification, the plan, and the review table, with finding M1 (six clause slots) and the review of the band above the macros (P1 to P9);
- the RTL of every unit at full size, `LOCK_ENTRIES` = 16, frozen at commit 9ac6792 with three changes since, at ce04f69 (runs/rtl-size-load.rst), 277758f (runs/rtl-gate-enables.rst) and 700d7dc, the allocator (runs/rtl-allocator.rst, review findings A1 to A7);
- the reference model and the self-checking testbench on RTL 700d7dc: all 12 runs pass, 8.0 reads per clock at 6 cycles, coverage and mutants pass (sign-off's lock, design, bench, mutants and coverage groups on commit b2a6503: 16 of 16 bench items, 3 of 3 coverage items, 2 of 2 mutant items), with mutants 11, 92 and 96 surviving for the reasons in the verification notes;
- the protocol models with the allocator as built, including the bound on the other engine's locks while a miss waits (`make model`, 7 min 49 s);
- setup at SS, TT and FF in the functional and shift modes on the final database with extracted parasitics (base-17), and hold as well on base-16, the first run to close both; the west inputs' hold delay cells (commit 2e61161) closed the west-edge congestion that base-13, base-14 and reduced-09 to reduced-11 ran into;
- routing to zero markers with no antenna violation, DRC and LVS, equivalence, gate-level simulation, structure, crossings, power and IR drop (1.85% VDD, 1.93% VSS at 70.2 mW);
- constraints by mode, with every Gray pointer and flag bounded by the shorter period; sign-off's exceptions, constrained, sdc and goals checks pass;
- every scan port behind its own port buffer, each chain starting and ending at its domain's flops nearest its pins;
- the four-state check, the scan shift simulation through all 16 chains, start utilization (43.09%) and SLVT share (10.43%); the floorplan check passes on base-17's final layout, with the chain links followed through the delay cells (commit b2d9289);
- port-register skew: every port register within 29.0 ps of the mean at SS (limit 50 ps), once the ECO stage moved late clock gates up the tree and removed the one-register leaf of `u_front1.skid_q[104]` (base-17);
- the reduced revision's setup and hold at every corner and mode, port-register skew (33.5 ps), clock window (-35.2/+36.5 ps at SS), capacitance, DRC, LVS, IR drop, equivalence to the base netlist and the pin check on the final layouts (reduced-14);
- the reduced revision's outline, placement and pin check on placed layouts (run reduced-03); its CI step (`make ci-reduced`); its placement keeps the base's scan chains and chain list (run reduced-09, floorplan check passes), and its route ended with no violation (reduced-12);
- the gate-enable equivalence proof on RTL 700d7dc against itself with every gate opened only on its exact write (2,940 points, 409 s, runs/rtl-allocator.rst);
- the locked limits with `cells = 50000` for both revisions, and pending rows keyed on the items that fail;
- hand-off views at SS, TT and FF with per-mode SDC and pin table (each Liberty view written with its own corner alone), and the integration notes.

Open (each with its figure in signoff/pending where `signoff` judges it):

- the layout of RTL 700d7dc: base-18 and reduced-18 have not been through `make signoff`, so no figure of the current RTL's layout is signed off, and the rows of signoff/pending still give base-17's and reduced-14's figures;
- hold on base-17: -6.7 ps at SS, -8.8 ps at FF (65 endpoints), west inputs counted from the old tree's reference register and scan links between moved read-port groups. The ECO stage reads the SDC again after its tree changes and keeps 12 ps of hold margin under moved gates (commit b9218c6), probed up to its repair only;
- data slew: one pin at 323.5 ps at SS (limit 320 ps), down from 32 pins on base-16 with the slew residue step;
- the project's clock window: core_clk -54.9/+55.4 ps at SS (limit 40 ps). This is the third fix tried: the tree stage's gate balance, the ECO stage's leaf splits and delays (commits ca78d2e, 27e3697) and its gate taps (commit 5c71bb9). The late side came in from +90.5 ps, but a read-port group's registers spread over four pair channels (68 ps within one group), and upper clock nets that the new route takes without their old detour move whole groups by up to 37 ps;
- clock-pin slew 57.4 ps at TT, under sign-off's 60 ps but close, at `u_front1.skid_q[104]`, whose leaf buffer the ECO stage removed; the register still sits beside its loads far from its gate's branch;
- one sign-off run on one database from `make signoff` from an empty build: a whole run takes about eight hours at twelve threads (base-15 to base-17: tree 21 min, global route 2 h 46 min, detailed route 2 h 8 min, ECO stage with its route 1 h 43 min to 2 h 38 min, views and checks about 1 h 30 min), longer than a working session, so base-16 and base-17 continued base-15's build by stage reuse;
- only one detailed route fits in the machine's 47 GB at a time (27 to 33 GB each);
- the reduced revision (reduced-14): data slew on 11 pins at SS, up to 326.8 ps against 320 ps, after the ECO stage's new route. Its ECO stage did not yet read the SDC a second time (commit b9218c6);
- the record of both revisions (runs/signoff.csv), which a sign-off run with `--record` writes once everything else passes, and release 1.0.
