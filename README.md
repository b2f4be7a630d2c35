# Lompoc-KC

Lompoc-KC is the constant cache of one GPU shader core. It serves the core's two SIMD engines, holds 512 vec4 constants in two copies of four banks (16 `fakeregfile_128x64` macros), locks the constant-buffer windows that each clause names in a shared lock table of 16 entries, and fetches missing windows from L2 over an AXI4 read port on an asynchronous fabric clock. Each engine takes one bundle of four reads per clock and delivers fifteen 32-bit operands six cycles later. The block is built flat in ASAP7 with OpenROAD-flow-scripts at 1.0 GHz on `core_clk` (SS, 0.63 V, 100 C, 5% OCV) and 800 MHz on `fabric_clk`.

![routed layout of the base revision, run base-10](runs/base-10-routed.png)

**Status: not signed off; release 1.0 not made.** The latest complete sign-off is still that of run base-10 (flow of commit 83e08f0, RTL ce04f69): routing, DRC, LVS and 22 checks pass, while setup and hold miss by up to 10.2 ps in func, the reset pins' hold in shift mode by 34.8 ps, data slew on 113 pins and clock-pin slew on 7 pins, and the project's clock window fails (runs/base-10-signoff.rst). Run base-12 (`make signoff` of commit 15d09a1, both routes at zero markers) got further: electrical, routing, DRC, LVS, equivalence, gate-level simulation, IR drop, power and the bench pass in its sign-off, and slack misses on three endpoints (setup -7.6 ps at SS on a gate enable that RTL 277758f removes, hold -10.5 ps at FF on one scan link) with the clock window over by 1.5 ps; mutants, clocks and the constraint checks had not finished (runs/base-12-routed.rst). The scan link's miss came from the ECO stage itself, whose timer kept the extracted wire of a split clock leaf's parent, and the stage now estimates those nets again; it also splits or delays the leaves that lie outside the clock window (-42.5/+82.1 ps on base-12's routed database, -38.4/+30.3 ps on the ECO's estimate). Neither change has been through a routed run yet.

The west inputs' hold buffers had made the west edge overflow in every global-route stage since the port buffers were moved to their pins (base-13, base-14, reduced-09 to reduced-11). Hold repair may now use the platform's delay cells, which needs about half as many cells there, and run base-15 (`make signoff` at commit 2e61161, placement from base-14) ended its global-route stage with no gcell over capacity and setup at +15.1 ps; one scan link was left at -24.0 ps, which the ECO stage now mends by placing delay cells in front of it (runs/base-15-global-route.rst). The reduced revision's tree and global route at the same commit (reduced-12) ended with one gcell over capacity and setup at +15.3 ps (runs/reduced-09-global-route.rst). Reduced-12's detailed route then ended with no violation (setup -5.9 ps and hold -23.0 ps on its extraction, before the ECO stage), and base-15's detailed route after it (only one fits in memory) also ended with no violation; neither has been through the ECO stage or sign-off, and no figure below comes from them. `make signoff` keeps the results of stage groups whose inputs are unchanged, so a run stopped at the end of a session goes on in the next. See "Closed and open" below.

## Targets and results

Base figures are from run base-10 (flow of commit 83e08f0, RTL of commit ce04f69): timing, IR drop, power, equivalence and the scan shift simulation from the sign-off run on its final database with the 41 clashing nets renamed (the ECO stage with `ECO_REPAIR=0`), routing, DRC and LVS from sign-off on its own final database and again on the renamed database as the ECO stage writes it since commit 0230ded (runs/base-10-signoff.rst).

| target | specification | base revision | reduced revision |
|---|---|---|---|
| setup, func (core 1.0 GHz, fabric 800 MHz) | met at SS, TT, FF | -10.2 ps at SS (2 endpoints), +132.2 ps at TT, +208.3 ps at FF | not routed |
| hold, func | met at SS, TT, FF | -4.1 ps at SS, -4.6 ps at TT, -7.0 ps at FF (347 endpoints) | not routed |
| scan shift (100 MHz) | met | setup +1524.1 ps at SS; hold -34.8 ps at SS, -22.8 ps at TT, -16.3 ps at FF, all from the reset pins into their synchronizers; the scan shift simulation passes through all 16 chains | not routed |
| starting utilization | 43% base, 48% reduced | 43.23% in the fixed outline | 48.42% (reduced-03) |
| outline | about 2:1, at most 30,200 um2 (locked) | die 244.512 x 123.120 um, 30,104 um2; core 242.352 x 120.960 um | die 244.512 x 110.160 um (core 108.000 um high) |
| static IR drop | at most 3% per rail | 1.98% VDD, 2.27% VSS at 69.8 mW (workload activity at TT, renamed netlist) | not routed |
| SLVT share | at most 28% of cells | 12.04% of 65,863 cells | not routed |
| signal routing on M1 to M7 | clean | M2 to M7 (M1 only inside cells), no router marker, sign-off's routing check passes | not routed |
| cells | about 50,000 | 57,379 synthesized, 65,863 placed and routed | same netlist |
| SRAM macros | 16 | 16 | 16 |
| reads per clock, conflict-free | 8 | 8.000 (workload run) | same RTL |
| request-to-operand latency | at most 6 cycles | 6 (same run) | same RTL |
| clock port skew, clock-pin slew | sign-off's limits | port skew within 38.8 ps (limit 50 and 62.5 ps); clock-pin slew 66.6 ps at TT on 7 pins (limit 60) | not routed |
| pin check against the base | north, west, east unchanged; south order and x | n/a | pass on the placed layouts (reduced-03 against base-09) |
| equivalence | RTL to netlist; reduced to base | pass (renamed netlist) | not run |
| DRC | no class beyond a stock block's | pass (32,875 markers in rules that stock blocks break too) | not run |
| LVS | clean | pass | not run |

The README's figures were last brought up to date at the commit that changed it last; stage figures (placement, clock tree and global-route slack, clock windows, router passes) are in runs/runs.csv and the run records.

## Using it

The tools are the installed ones: Verilator, Icarus Verilog, Yosys (with its SystemVerilog reader), OpenROAD-flow-scripts for ASAP7, KLayout and the `signoff` command, which is the project's sign-off and is required. `rumur` (Debian package) is needed for `make model` only.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: lint, the four-state simulation, `signoff` lock, design, bench, mutants and coverage, the flow through global placement with its gate, `signoff --early` and the floorplan and scan checks, then the reduced revision's floorplan with its early check, start utilization and pin check |
| `make bench` | `signoff run signoff/lompoc_kc.toml --only lock,design,bench` |
| `make model` | the two Murphi models of the lock-table protocol |
| `make synth`, `floorplan`, `gp`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages; `REVISION=reduced` for the reduced revision |
| `make eco` | the ECO stage on the final database into variant `eco`: an input that meets every limit is kept as it is; otherwise clock leaves are split again, slew, setup and hold repaired on the input's own extraction, drivers that are still too slow upsized, and every signal net routed again from the guides; `ECO_REPAIR=0` only renames nets that share an instance's name |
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

Closed:

- the interface specification, the plan, and the review table, with finding M1 (six clause slots) and the review of the band above the macros (P1 to P9);
- the RTL of every unit at full size, `LOCK_ENTRIES` = 16, frozen at commit 9ac6792 with two changes since, at ce04f69 (runs/rtl-size-load.rst) and 277758f (runs/rtl-gate-enables.rst);
- the reference model and the self-checking testbench: all runs pass on ce04f69 (bench items again on 277758f), 8.0 reads per clock at 6 cycles, coverage 100% of lines and branches, mutants 2 of 2 items with three listed survivors (`make function`, and again in base-10's sign-off);
- routing to zero markers, DRC and LVS on the base revision (run base-10): the router's markers fell from 25,023 after its first pass to none after its seventh, in 2 h 12 min;
- clock port skew in sign-off at every corner and mode (base-10: within 38.8 ps, limits 50 and 62.5 ps);
- constraints by mode, with every Gray pointer and flag bounded by the shorter period; sign-off's exceptions, constrained and sdc checks pass on base-10;
- every scan port behind its own port buffer, each chain starting and ending at its domain's flops nearest its pins;
- the clock tree's macro taps behind buffers, leaf nets split to 40 ps on the placement estimate, and the clock-gate balance step, which now undoes a round that made the worst gate later and moves a register hung above its branch's leaves down to them (base-09's tree: core_clk -32.8/+24.1 ps, fabric_clk -10.1/+11.1 ps, tree stage only);
- the four-state check, the scan shift simulation through all 16 chains; start utilization, SLVT share and the floorplan check on base-10's final layout;
- equivalence, gate-level simulation, structure, crossings, power and IR drop (1.98% VDD, 2.27% VSS) on base-10's renamed netlist;
- the reduced revision's outline, placement and pin check on placed layouts (run reduced-03); its CI step (`make ci-reduced`); its placement keeps the base's scan chains and chain list (run reduced-09, floorplan check passes);
- the gate-enable equivalence proof on RTL 277758f against the RTL before the change (2,938 points, runs/rtl-gate-enables.rst);
- hand-off views at SS, TT and FF with per-mode SDC and pin table, and the integration notes.

Open (each with its figure in signoff/pending where `signoff` judges it):

- one sign-off run on one database from `make signoff`. A whole run with the ECO stage routing the core again takes about eight hours at twelve threads (base-12: synthesis and placement 18 min, tree 16 min, global route 76 min, each detailed route about 2 h; base-15's global-route stage took 2 h 46 min, most of it in setup and hold repair), longer than a working session; stage reuse lets it go on in the next session, but the release run starts from an empty build, so the first route must come out clean enough for the ECO stage to keep it, or the stage's route must get shorter;
- only one detailed route fits in the machine's 47 GB at a time (27 to 33 GB each);
- setup: the clause-interface paths into the clause queues' clock-gate enables. The search register's gate no longer takes the interface (commit 277758f, not yet run through the flow); the header slots' gates still do, with 11 to 20 ps left at global route in base-12 and over 15 ps on its extraction, after a 10.2 ps miss in base-10's sign-off; changing them too would start the netlist at 44.46%;
- hold: base-12's sign-off missed by 10.5 ps at FF on one read-port scan link, which the ECO stage had left at +3 ps on a stale wire of a split clock leaf's parent (fixed in the stage by commit d97c7c3, not yet through a routed run); the resizer gives up on a few scan links in each hold repair (base-15: -24.0 ps at global route), which the ECO stage mends with delay cells since commit 27e3697 (tried on reduced-12's database only);
- the project's clock window on the final layout: base-12 read core_clk -40.5/+41.5 ps at SS (limit 40 ps); the ECO stage's window leaves (commit ca78d2e) have not been through a routed run;
- west-edge congestion: closed at global route by the delay cells (base-15: no gcell over capacity, reduced-12: one); whether the detailed router leaves the west edge as clean as in base-12 has not been seen yet;
- the reduced revision: routed with no violation and no antenna violation on the base's chains (reduced-12: global route with one gcell over capacity; setup -5.9 ps at SS and hold -23.0 ps at FF on its extraction); the ECO stage, equivalence to the base, the pin check on final layouts and sign-off have not been run on it; release 1.0;
- the locked limits give `cells = 100000`, while the requirements estimate about 50,000 cells, so the size check is looser than the requirement.
