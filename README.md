# Lompoc-KC

Lompoc-KC is the constant cache of one GPU shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two copies of four banks (16 `fakeregfile_128x64` macros), locks the constant-buffer windows that each clause names in a shared lock table of 16 entries, and fetches missing windows from L2 over an AXI4 read port on an asynchronous fabric clock. Each engine takes one bundle of four reads per clock and delivers fifteen 32-bit operands six cycles later. The block is built flat in ASAP7 with OpenROAD-flow-scripts at 1.0 GHz on `core_clk` (SS, 0.63 V, 100 C, 5% OCV) and 800 MHz on `fabric_clk`.

![routed layout of the base revision, run base-20](runs/base-20-routed.png)

**Status: the base revision is signed off (SIGNOFF PASS on run base-20); the reduced revision is not (SIGNOFF OPEN on run reduced-20, its last sign-off); release 1.0 not made.** The lock table's allocator was changed after layout (commit 700d7dc, runs/rtl-allocator.rst): a miss now asks only in a cycle in which it can allocate, so the two engines' allocations alternate, and an engine whose miss finds no allocatable entry holds off the other engine's hits, so one engine can no longer keep the other's clause waiting. The bench passes on the changed RTL (8.0 reads per clock at 6 cycles). Both revisions of that RTL have been through `make signoff`. The base (run base-20, commit a920e63, ECO hold margin 10 ps, runs/base-20-signoff.rst) meets every sign-off check, and `signoff run --record` on it (commit 9d37786) wrote runs/signoff.csv and ended SIGNOFF PASS; the project's own clock window still fails. The reduced revision's last finished layout is run reduced-20 (commit 6f990b5, runs/reduced-20-signoff.rst). It meets setup, data slew, IR drop, DRC, LVS and the pin check against base-20, and misses hold by up to 19.0 ps on 17 endpoints in all, port-register skew by 4.7 ps on one register and clock-pin slew (83.0 ps at TT) on one split leaf; every miss lies under a pending row. The mends for those misses (leaf groups in the tree, and a routed hold pass after the ECO stage) have been run on the design once, in run reduced-21 (runs/reduced-21-layout.rst): the layout routed clean through the ECO stage, and on the ECO result's own extraction the pass brought every port register within 45 ps of the mean at SS and every endpoint above its 3 ps hold margin, but its route failed with 452 markers. Commit 6585653 changes how the pass routes; its run had not finished when this text was written, so neither revision has been through sign-off at a commit that holds the mends. Base-20's layout was built by commit a920e63's scripts; run base-21 (runs/base-21-layout.rst) has laid the base out again at commit de4e586 up to global route.

The table below gives the figures of those two runs.

## Targets and results

Base figures are from run base-20 (`make signoff NUM_CORES=8` of commit a920e63 on the placement, tree and routes of run base-19, RTL of commit 700d7dc), read by sign-off on the ECO stage's final database (runs/base-20-signoff.rst). Reduced figures are from run reduced-20 (`make signoff REVISION=reduced NUM_CORES=8` of commit 6f990b5 on the placement, tree and routes of runs reduced-18 and reduced-19, same RTL; runs/reduced-20-signoff.rst).

| target | specification | base revision | reduced revision |
|---|---|---|---|
| setup, func (core 1.0 GHz, fabric 800 MHz) | met at SS, TT, FF | +1.1 ps at SS, +153.0 ps at TT, +217.0 ps at FF | +10.5 ps at SS, +141.6 ps at TT, +213.7 ps at FF |
| hold, func | met at SS, TT, FF | +9.0 ps at SS, +7.8 ps at TT, +2.8 ps at FF | -19.0 ps at SS (3 endpoints), -12.4 ps at TT (2), -12.1 ps at FF (12) |
| scan shift (100 MHz) | met | setup +5104.8 ps at SS, hold as in func; the scan shift simulation passes through all 16 chains | setup +5061.7 ps at SS, hold as in func; the scan shift simulation passes through all 16 chains |
| starting utilization | 43% base, 48% reduced | 43.02% in the fixed outline | 48.18% |
| outline | about 2:1, at most 30,200 um2 (locked) | die 244.512 x 123.120 um, 30,104 um2; core 242.352 x 120.960 um | die 244.512 x 110.160 um (core 108.000 um high) |
| static IR drop | at most 3% per rail | 1.80% VDD, 1.70% VSS at 70.1 mW (workload activity at TT) | 1.71% VDD, 1.69% VSS at 68.8 mW |
| SLVT share | at most 28% of cells | 9.10% of 69,739 cells | 8.95% of 69,135 cells |
| signal routing on M1 to M7 | clean | M2 to M7 (M1 only inside cells), no router marker, sign-off's routing check passes | M2 to M7, no router marker, sign-off's routing check passes |
| data slew, capacitance, fanout | sign-off's limits | pass: slew 308.7 ps at worst at SS (limit 320 ps), capacitance 18.28 fF (limit 23.04 fF), fanout | pass: slew 304.6 ps at worst at SS, capacitance 18.84 fF, fanout |
| cells | about 50,000 | 56,752 synthesized (sign-off's count), 69,739 placed and routed | the base's stitched netlist (59,030 cells by sign-off's count), 69,135 placed and routed |
| SRAM macros | 16 | 16 | 16 |
| reads per clock, conflict-free | 8 | 8.000 (workload run of sign-off's bench) | same RTL |
| request-to-operand latency | at most 6 cycles | 6 (same run) | same RTL |
| clock tree | every register within 40 ps of its clock's mean (specification); port registers within sign-off's 50 ps | core_clk -60.4/+51.9 ps at SS (project check fails); port registers within 45.3 ps at SS; clock-pin slew 47.5 ps at TT (limit 60 ps) | core_clk -41.5/+75.6 ps at SS and -32.4/+46.2 ps at FF (project check fails), fabric_clk -21.7/+25.6 ps; port registers up to 54.7 ps at SS (sign-off fails on 1 of 2,503); clock-pin slew 83.0 ps at TT on 2 pins (sign-off fails) |
| pin check against the base | north, west, east unchanged; south order and x | n/a | pass on reduced-20's final layout against base-20's (1,677 signal pins) |
| equivalence | RTL to netlist; reduced to base | pass | pass against the base's stitched netlist, and the frozen logic check passes |
| DRC | no class beyond a stock block's | pass (32,610 markers in rules that stock blocks break too) | pass (31,624 markers in rules that stock blocks break too) |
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
| `make eco` | the ECO stage on the final database into variant `eco`: an input that meets every limit is kept as it is; otherwise clock gates whose registers are late are taken one level up the tree, branch buffers far from the loads of slow late leaves are moved to their centre, clock leaves are split again, the SDC is read again on the changed tree, slew, capacitance, setup and hold are repaired on the input's own extraction, drivers that are still too slow upsized, loads still over the slew limit given a buffer at their centre, and every signal net routed again from the guides; `ECO_REPAIR=0` only renames nets that share an instance's name |
| `make routed-hold` | the routed hold pass on the ECO stage's final database into variant `hold`: on that database's own extraction at SS, TT and FF, the next size of clock buffer above each port register more than 45 ps from its clock's mean at SS, then delay cells in front of every endpoint below 3 ps of hold, placed alone, with only their nets and the endpoints' driver nets routed again in a session of their own (every net, in a new session, where that route stops on a pin without access point); an input that meets the margin is passed on unchanged |
| `make views` | the hand-off views from the final database: netlist, DEF, LEF, SPEF, Liberty at SS, TT and FF, an SDC per mode, GDS and the pin table |
| `make check-clocks` | every register within 40 ps of its clock's mean arrival at both corners (the clock-tree window of the specification) |
| `make pin-check REVISION=reduced` | the reduced revision's pins against the base's, pin by pin |
| `make scan-shift` | the scan shift simulation through all 16 chains of the final netlist |
| `make signoff` | the whole flow to GDS, the ECO stage, the routed hold pass and the views of its result, then `signoff` and the project's own checks; fails on any failure. Each group of stages (synthesis, placement, tree, global route, route, ECO, routed hold) is judged by the content of its inputs, so results of unchanged groups in `build/` are kept and a run stopped part way goes on where it stopped |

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

Layout figures below are from run base-20 and run reduced-20 (RTL 700d7dc) unless another run is named; the README's figures are those of commit 9d37786's record run and of the runs named, and this text was last brought up to date at the commit that changed it last.

Closed:

- the interface specification, the plan, and the review table, with finding M1 (six clause slots) and the review of the band above the macros (P1 to P9);
- the RTL of every unit at full size, `LOCK_ENTRIES` = 16, frozen at commit 9ac6792 with three changes since, at ce04f69 (runs/rtl-size-load.rst), 277758f (runs/rtl-gate-enables.rst) and 700d7dc, the allocator (runs/rtl-allocator.rst, review findings A1 to A7);
- the reference model and the self-checking testbench on RTL 700d7dc: all 12 runs pass, 8.0 reads per clock at 6 cycles, coverage and mutants pass (sign-off's lock, design, bench, mutants and coverage groups), with mutants 11, 92 and 96 surviving for the reasons in the verification notes;
- the protocol models with the allocator as built, including the bound on the other engine's locks while a miss waits (`make model`, 7 min 49 s);
- sign-off of the base revision: run base-20 passed every check but its stale pending row, and the record run on the same layout (commit 9d37786, `signoff run --record`) ended SIGNOFF PASS and wrote runs/signoff.csv: setup +1.1 ps at SS, hold +2.8 ps at FF, port-register skew 45.3 ps, clock-pin slew 47.5 ps, data slew 308.7 ps, IR drop 1.80% VDD and 1.70% VSS at 70.1 mW, DRC, LVS, routing, equivalence, gate-level simulation, structure, crossings, power, constraints and exceptions;
- one `make signoff` of the base revision from an empty build, in one run: base-18 took 7 h 48 min at eight threads (runs/base-18-layout.rst); base-19 and base-20 repeated it from synthesis with the 10 ps ECO hold margin, base-20's ECO stage, views, checks and sign-off taking 2 h 25 min;
- the four-state check, the scan shift simulation through all 16 chains, start utilization (43.02%), SLVT share (9.10%) and the floorplan check on base-20's final layout;
- constraints by mode, with every Gray pointer and flag bounded by the shorter period; every scan port behind its own port buffer, each chain starting and ending at its domain's flops nearest its pins;
- the reduced revision of RTL 700d7dc (reduced-20): setup at every corner and mode, data slew and capacitance, routing, DRC, LVS, IR drop, equivalence to the base netlist, the frozen logic check and the pin check against base-20's final layout; before the allocator change reduced-14 also met hold, port-register skew and the clock window;
- the reduced revision's outline, placement and pin check on placed layouts (run reduced-03); its CI step (`make ci-reduced`); its placement keeps the base's scan chains and chain list (run reduced-09, floorplan check passes);
- the gate-enable equivalence proof on RTL 700d7dc against itself with every gate opened only on its exact write (2,940 points, 409 s, runs/rtl-allocator.rst);
- the locked limits with `cells = 50000` for both revisions, and pending rows keyed on the items that fail;
- hand-off views at SS, TT and FF with per-mode SDC and pin table (each Liberty view written with its own corner alone), and the integration notes.

Open (each with its figure in signoff/pending where `signoff` judges it):

- the reduced revision (reduced-20): hold -19.0 ps at SS (3 endpoints), -12.4 ps at TT (2) and -12.1 ps at FF (12), worst a scan link into engine 0's front end whose capture leaf hangs on a branch net that the ECO stage estimated again and the route made about 30 ps slower; port-register skew on one register (54.7 ps at SS) and clock-pin slew on one split leaf of engine 0's slot map (83.0 ps at TT), whose run straddles a macro. The leaf groups (commit de4e586) and the routed hold pass (commits b7d501f, 8e66fd3, e160c83 and 6585653) answer them. In run reduced-21 the ECO result read hold -24.8 ps at FF on its own extraction (the stage had met 10.0 ps on its estimate) and six port registers beyond 45 ps; the pass resized four clock buffers and added 74 delay cells, which met both on its estimate, and its route then failed (452 markers after a stopped incremental route). The pass with the route in sessions of its own has not finished, and no sign-off has read these mends;
- base-20's layout was built by commit a920e63's scripts. `make signoff` at a later commit builds the base's tree, routes, ECO stage and hold pass again; run base-21 has reached global route (setup +12.6 ps, hold -28.4 ps, one gcell over capacity), and its detailed route, ECO stage, hold pass and sign-off have not run;
- the project's clock window: core_clk -60.4/+51.9 ps at SS on base-20 and -41.5/+75.6 ps on reduced-20 (limit 40 ps). The fixes tried are the tree stage's gate balance, the ECO stage's leaf splits and delays (commits ca78d2e, 27e3697), its gate taps (commit 5c71bb9) and its branch-buffer moves (commit 6f990b5); on the base the early side is engine 0's read-port groups 1 and 2 after their taps, and the late side engine 0's header slots, whose gates have no earlier net above them;
- a whole sign-off run is longer than a working session, and only one detailed route fits in the machine's 47 GB at a time (27 to 31 GB each);
- the reduced revision's record in runs/signoff.csv, which a run with `--record` writes once everything else passes, and release 1.0.
