# Rothesay-MCR

Rothesay-MCR is the multicast replicator of a 51.2 Tb/s switch, built in ASAP7 for 1.1 GHz.
A job names a 12-bit group and carries a 32-bit buffer descriptor.
The top level (`mcr_top`) looks the group up in a 4,096 x 256-bit table held in sixteen 256x256 macros, returns the popcount with the descriptor to the buffer manager, and hands each 64-port quarter of the bitmap to one of four hardened slices (`mcr_slice`, instances `u_slice0` to `u_slice3`).
A slice peels its quarter two copies per lane per cycle and writes every copy into the queue of its port, in eight 1R1W queue macros, from which the egress schedulers pull descriptors port by port.

![Routed top level of release 1.5: four slices above and below the band of sixteen table macros](runs/img/top_final_1_5.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its floorplan, clocking and derived sizes is [doc/plan.rst](doc/plan.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).
Integration notes for the slice abstract and the constraint set are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**.
Release 1.5 is a new layout of both levels with one defect of the slice mended: a job that met a full port in any peel pair but its last kept the rest of its job in its lane and stopped later jobs that share those ports (design review N1).
A lane now peels no copy without room, through a registered peel map, so a full port stays in the lane's bitmap and stops only the later jobs that include it (doc/plan.rst, section Peel map; runs/release_1_5.rst).
`make signoff` runs both levels' whole sign-off and every own check on the layouts that it signs off, and fails naming each step that failed; every stage that routes stops on a router marker that `signoff/pending` does not list, and CI's routed gates judge the layouts that are handed over.
The figures below come from `make signoff SIGNOFF_ARGS=--record` on a clone of commit `bc8ce05` in an empty home folder and an empty build folder, whose flow built both layouts first, and from the own checks on those layouts; its RTL and flow are those of commit `cbff1b3`, and the commits after it change documents and the renewed `runs/signoff.csv` only (slice DEF SHA-256 `ec561375c39e...`, top `753d359d176e...`; runs/release_1_5.rst).

- `mcr_slice`: SIGNOFF PASS, 27 checks passed. Setup +2.3 ps at SS, hold +5.3 ps at FF, IR drop 0.84% on VDD and 0.96% on VSS, 85.5 mW.
- `mcr_top`: SIGNOFF OPEN, 27 checks passed and `ir` open. Setup +21.0 ps at SS, hold +15.1 ps at FF, 530.9 mW. The IR check feeds each slice's whole current in at one point on each of its supply pins and reads 5.83% on VDD and 6.31% on VSS; the project's own check, which spreads each slice's current over its supply pins, reads 1.78% on VDD and 1.92% on VSS, 2.62% and 2.87% with the slice's drop (`make ir-top`, runs/ir_top_own.rst).
- `make signoff`: both whole runs and the own checks ran on the same layouts, and it ended `FAIL in ir-sum lanes-check`, the two own checks whose misses `signoff/pending` lists (`ir_sum` on the command's IR row, `lanes_check` on the nested mix below); flat timing passed with nothing pending.
- Flat timing of both levels passes setup (+21.2 ps at SS) and hold (+10.4 ps at FF) in all four slice contexts, and every slice port is within the second budget set: egress inputs at most 73.7% against 75%, egress outputs 73.1% against 77%, band inputs 55.7% against 60%, band outputs 43.5% against 50%, scan outputs 42.3% against 46%, scan inputs 49.7% against 55%.
- A copy for a full port stops only its lane, whatever pair of its job it comes from: the bench's `port_hold` run meets full ports with jobs of twelve shapes, {21, 20, 14}, {45, 20, 14, 1}, {21, 20, 12, 2} against two full ports and {61, 51, 43, 42, 37, 29, 10} among them, and all 36 later jobs are counted and written each time, as in the lanes check at two and three lanes and its room race; `CREDITS` reads count no packet behind them (bench run `counters`).
- The bench measures 8.000 copies per slice per cycle for jobs to all ports, the repeated group, eight groups of one port a bank and random groups of two and four; the lanes check 4.000 and 6.000 at two and three lanes for the same mixes and two groups whose pairs meet in one bank. Groups that each hold the one before give 7.997 at six lanes but 3.600 and 5.334 at two and three, a bound of per-port order that the specification states. The lane still takes its next job in the cycle in which its bitmap empties.

Every known miss stands in `signoff/pending` with its figure.
Paths through the macros rest on their typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| clock | 909 ps at SS, hold also at FF | slice +2.3 / +5.3 ps, top +21.0 / +15.1 ps (setup at SS / hold at FF, sign-off) | sign-off `slack`, runs/release_1_5.rst |
| copy rate | at least 8.0 copies per slice per cycle | 8.000 for jobs to all ports and for one group with a port per bank repeated every cycle; 8.000 for eight groups of one port a bank and random groups of two and four ports a bank; 7.997 for groups that each hold the one before | bench runs `workload`, `repeat_group` |
| two copies per lane below four lanes | 2 per lane per cycle | 4.000 at 2 lanes, 6.000 at 3, for jobs to all ports and the same bank-balanced mixes; groups that each hold the one before give 3.600 and 5.334 (listed miss) | `make lanes-check` |
| port budgets | job/rsp 45%, cnt 40%, egress 65% (top) | set at the top as specified; slice second set egress 75% in and 77% out, band 60% in and 50% out, scan 55% in (shift) and 46% out | sign-off `sdc`, `constrained` |
| flat timing, four contexts, both corners | every slice port within its budget | slack +21.2 ps at SS and +10.4 ps at FF; every port within the second set: egress inputs up to 73.7% against 75% and outputs 73.1% against 77%, band inputs 55.7% against 60% and outputs 43.5% against 50%, scan outputs 42.3% against 46% and inputs 49.7% against 55% | `make flat-timing`, runs/release_1_5.rst |
| slice utilization | 62% | 62.7% over the rows after placement, spares included, in an outline held to the die area of 14,500 um2 | floorplan check |
| channels between partitions | at most 10 um | 9.93 um between slices, 2.2 um slice to band | floorplan check |
| routing layers | slice M1 to M6, top M1 to M7 | kept; both levels route with 0 router markers | floorplan check, sign-off `routing` |
| SLVT share | at most 32% of cells | after placement: slice 20.1%, top 18.3%; routed: slice 24.3%, top 24.0% | floorplan check, on the placed and the routed levels |
| clock-tree slew | the SDC's 80 ps on clock paths | at most 68.3 ps (slice, SS), 63.0 ps (top, SS) | `make clock-check` |
| static IR drop | 3% in all (1.0% slice, 2.0% top) | slice 0.84% on VDD and 0.96% on VSS; top 1.78% on VDD and 1.92% on VSS, 2.62% and 2.87% with the slice's drop (own check); the sign-off check reads 5.83% on VDD and 6.31% on VSS with each slice's current fed in at one point a pin, pending with a `tool:` reason | sign-off `ir`, `make ir-top` |
| size | planned 67,000 cells a slice, 22,000 at the top | slice 40,408 synthesized, 50,186 placed when routed; top 15,070 synthesized, 27,000 placed when routed | sign-off `size` and `placement` |
| die area | slice 14,500 um2, top 233,000 um2 | slice 335 x 43.20 um, 14,472 um2; top 682.16 x 341.08 um, 232,671 um2 | sign-off `goals` |
| spare cells | about 1% to 2% of each level's cell area | 37 clusters of 17 cells in each slice and 24 at the top, every kind in every unit's region and on the grid | `make spare-table` |
| mutants | 26 of 30, 14 of 20 in control logic | slice 28 of 30, 18 of 20; top 29 of 30, 19 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, in CI |
| equivalence | routed netlist equal to the RTL | both levels proved equal, with `scan_en` held at 0 | `make equiv`, sign-off `equiv` and `rtl` |
| scan | 8 chains a level, top chain k through slices 0 to 3 | all 16 chains shift a pattern and both flushes in simulation of the routed netlists | `make scan-shift` |

`LANES` is 6, the top of its range, because the placed slice is far under the 67,000-cell estimate at every lane count (runs/slice_lanes.rst).

### Closed

- Specification, reference model with its tests, and the whole RTL at full size: four slices, 16 table macros, 32 queue macros, 256 ports.
- Self-checking bench from the specification: twelve runs, passing in both simulators and replayed by the reference model; mutants answered with better tests where a test can see them, and the rest explained in the plan.
- Murphi models of per-port order, room at every grant and of the job credits (`make model`, outside CI, 15 of 15 cases as expected), with broken variants that fail.
- Constraints by mode for both levels, with the slice's first budgets and its second set, made once from flat timing (runs/rebudget.rst).
- Both levels synthesized, floorplanned, power grid, taps, spare cells, eight scan chains stitched by location, placed, clock trees with the macros tapped early and the slices led by their insertion, routed with no router marker, an ECO stage with slew rounds on its own routes, fill and GDS.
- The slice's abstract and a timing view per corner, each written in a session of its own without the port drivers.
- Flat timing's band and scan budgets restored: the top repairs without the layout tool's crosstalk cures, and every slice port is within the second budget set (runs/release_1_4.rst, runs/release_1_5.rst).
- Release 1.3's defects: a copy for a full port stops only its lane for the eight job shapes that stopped the slice or that lane before (bench `port_hold`, lanes check), `CREDITS` reads count no packet behind them and no other register read does (bench `counters`), and the slice keeps its copy rates for the bank-balanced mixes measured in the bench and the lanes check.
- Release 1.5's mend of the design review's row N1: a lane peels no copy without room, so a copy for a full port from any pair of its job stops only its lane, with two full ports in one job and with a port that fills or regains room between the peel and the grant (bench `port_hold`, lanes check, Murphi model); the bench's run kills the peel map's mutants, and the slice routes within its outline.
- `make signoff` runs both levels' whole sign-off and every own check on the same layouts, and fails naming each failed step; the route and ECO stages stop on a router marker that `signoff/pending` does not list, with tests of the reader in CI; CI's routed gates judge the layouts that are handed over.
- Release 1.2's revision of the specification in the sources themselves, with release 1.2's scripts kept for commit `cf92c6b`.
- The floorplan's egress strips hold their registers again in the slice, and a strip over the band pins holds the job and register ports' registers.
- Own checks, each seen to fail on a bad input: flat timing (failing on negative slack and on ports over their budget unless pending), the top's IR drop, clock-tree slew, scan shift, IR sum, floorplan and scan rules with the SLVT share, the spare table, the four-state reset check, and the router marker reader.

### Open

- No copy rate holds for every bank-balanced sequence of jobs: one job to all ports followed by five jobs to ports 0 to 7 gives 3.25 at six lanes, and groups that each hold the one before give 3.600 and 5.334 at two and three lanes (listed as `lanes_check`). With two grants a bank, fresh random jobs of two ports a bank give 7.97 to 7.98 at six lanes by probe; three grants reach 8.000 but would put the slice at about 68% utilization (design review N2, N3).
- The top's sign-off IR check feeds each slice's whole current in at one point on each of its M6 supply pins, so `mcr_top:ir:drop` stays pending with a `tool:` reason and `make ir-top` stands in for it; tried again with the command's version 1.6d on 2026-12-26, on release 1.3's layouts and in release 1.4's whole run, it reads 5.84% on VDD and 6.31% on VSS, and 5.83% and 6.31% in release 1.5's whole run. The sum of the two whole runs' readings (`ir_sum`) fails on the same row.
- Little margin: the slice alone meets setup by 2.3 ps at SS (`reg_valid` to its register), and in flat timing the egress inputs keep 11.6 ps within their 75% and 3.9 ps beyond the 20 ps hold allowance at SS.
- The Murphi model checks the dependency masks and the ample branch of the peel map only at a restricted size (queue depth 4, two job shapes); the full job set at that depth did not finish within its time (doc/model_check.rst).
- The top's clock skew moves from build to build with where the long branches of its tree fall, since the tree is balanced on an estimate of clock wire that routing beats (23.1 ps at SS on release 1.5's build, 28.5 ps on release 1.4's, 55.1 ps on release 1.3's and 21.1 ps on release 1.2's).
- The seventh bump row of each rail puts pads at the die's edge, which the package must allow (runs/ir_top_own.rst).

## Releases

| release | commit | `mcr_slice` | `mcr_top` |
|---|---|---|---|
| 1.0 | flow of `14442fc`, release runs on `46de8e2` | SIGNOFF PASS, 29 passed | fails its release run on the sign-off command's IR check alone (SIGNOFF OPEN in a plain run); **not signed off** |
| 1.1 | `d3b3bee` (the flow of `2559b70`) | SIGNOFF PASS, 28 passed, in `make signoff` from a clean checkout and in its release run | SIGNOFF OPEN on the sign-off command's IR check alone in `make signoff`; fails its release run on that check alone (28 passed); **not signed off** |
| 1.2 | `cf92c6b` | SIGNOFF PASS, 29 passed, `frozen` among them, in `make signoff` from a clean checkout and in its release run | SIGNOFF OPEN on the sign-off command's IR check alone in `make signoff` (29 passed, `frozen` among them); fails its release run on that check alone (29 passed); **not signed off** |
| 1.3 | `70dd4f1` | SIGNOFF PASS, 27 passed, in `make signoff`, and 28 passed in its release run | SIGNOFF OPEN on the sign-off command's IR check alone in `make signoff` (27 passed); fails its release run on that check alone (28 passed); **not signed off** |
| 1.4 | `fe8bbc4` | release 1.3's layout; SIGNOFF PASS, 27 passed, in `make signoff`, and 28 passed in its release run | SIGNOFF OPEN on the sign-off command's IR check alone in `make signoff` (27 passed); fails its release run on that check alone (28 passed); **not signed off** |
| 1.5 | `cbff1b3` (sign-off on `bc8ce05`) | SIGNOFF PASS, 27 passed, in `make signoff`, and 28 passed in its release run | SIGNOFF OPEN on the sign-off command's IR check alone in `make signoff` (27 passed); fails its release run on that check alone (28 passed); **not signed off** |

Release 1.1 adds spare cells for changes in metal alone and changes nothing in the function.
Release 1.2 makes the revision of the specification that doc/interface.rst names in its section Revisions, in metal alone on release 1.1's layouts: a register write to targets 5 to 7 is dropped and counted as an unknown opcode is, and `CONFIG` bits 31:24 (`REVISION`) read 1 at both levels.
Release 1.3 is a new layout of both levels with that revision in the RTL itself and three defects mended; `REVISION` reads 0 again, as for every release from a new layout, and the slice's outline is one row group taller (doc/integration.rst, section Release 1.3).
Release 1.4 keeps release 1.3's RTL and slice and lays the top out anew, with its repair by limits and timing alone (doc/integration.rst, section Release 1.4).
Release 1.5 is a new layout of both levels with the slice's RTL mended so that a full port met in any pair of a job stops only its lane (doc/integration.rst, section Release 1.5).

| figure | release 1.3 | release 1.4 | release 1.5 |
|---|---|---|---|
| slice setup / hold (sign-off) | +10.6 / +6.6 ps | release 1.3's layout | +2.3 / +5.3 ps |
| top setup / hold (sign-off) | +21.1 / +8.4 ps | +26.8 / +14.4 ps | +21.0 / +15.1 ps |
| slice synthesized area | 7,674.5 um2 | release 1.3's | 7,648.6 um2 |
| slice die, utilization after placement | 335 x 43.20 um, 63.4% | release 1.3's | 335 x 43.20 um, 62.7% |
| slice cells placed, synthesized | 50,331, 40,315 | release 1.3's | 50,186, 40,408 |
| top cells placed, synthesized | 45,961, 15,070 | 25,928, 15,070 | 27,000, 15,070 |
| slice power, leakage at TT | 85.5 mW, 1.22 mW | release 1.3's | 85.5 mW, 1.21 mW |
| top power, leakage at TT | 532.0 mW, 2.40 mW | 531.0 mW, 2.17 mW | 530.9 mW, 2.18 mW |
| slice insertion at SS (abstract) | 199.0 ps | release 1.3's | 194.9 ps |
| flat timing, setup at SS / hold at FF | +10.3 / +10.3 ps, band and scan ports over | +11.4 / +10.3 ps, every port within the second set | +21.2 / +10.4 ps, every port within the second set |
| own IR check, top | 1.78% on VDD and 1.92% on VSS, 2.56% and 2.79% with the slice's drop | the same as release 1.3 | 1.78% and 1.92%, 2.62% and 2.87% with the slice's drop |

`make handoff` on commit `bce854b`, with release 1.5's layouts, gathered 28 views, 771.3 MB, in `build/handoff` without rebuilding a level; on commit `e325187` it gathered release 1.4's (770.7 MB), on commit `0071993` it gathered release 1.3's (808.8 MB), and on commit `cf92c6b` it gathers release 1.2's.

How to rebuild each release:

- Release 1.5: `make signoff` (or `make gds-slice abstract-slice gds-top` for the layouts alone) on commit `bc8ce05`, whose RTL and flow are those of `cbff1b3`.
- Release 1.4: `make signoff` (or `make gds-slice abstract-slice gds-top` for the layouts alone) on commit `fe8bbc4`.
- Release 1.3: `make signoff` (or `make gds-slice abstract-slice gds-top` for the layouts alone) on commit `70dd4f1`.
- Release 1.2: `make signoff` on commit `cf92c6b`, which rebuilds release 1.1's layouts, checks their DEFs against `eco/release_1_1.sha256`, and makes the change in metal alone with `eco/metal_slice.tcl` and `eco/metal_top.tcl`. Those scripts, the patch `eco/revision_1_2.patch`, `scripts/base_check.py`, `scripts/eco_mutants.py`, `mk/eco.mk` and `signoff/eco/` stay in the tree for that commit; today's build and CI use none of them.
- Release 1.1: check out commit `d3b3bee` and run `make gds-slice abstract-slice gds-top` with an empty build folder; it gives the released DEFs (SHA-256 `a6510c54ceff...` for the slice and `7a138af0f3bb...` for the top), as a rebuild on 2026-12-26 did again.
- Release 1.0: check out commit `14442fc` and run the same command with an empty build folder; it gives the released DEFs (SHA-256 `2ddb9d5c902c...` for the slice and `8f0b5c05e591...` for the top). Its sign-off configuration and pending list are those of commit `46de8e2`.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design and bench checks with mutants and coverage, the model and check tests, the flow at full size on both levels through the ECO stage and GDS, the routed gates against `signoff/pending` on the layouts that are handed over (timing, router markers, unrouted nets), the early sign-off check on each placed level, the floorplan and scan rules, the spare table, the clock-slew check, the scan shift simulation and equivalence with the RTL.
A run from a clean clone of commit `bce854b`, whose files differ from this commit's in documents and in the wording of one row of `signoff/pending` alone, passed all 15 steps in 17 minutes (1,032 s) and built the same DEFs as the release's sign-off.

`make signoff` builds both levels, runs the slice's and then the top's whole sign-off, and then the own checks on the same files: the top's own IR check, the sum of the two runs' IR readings, flat timing with the port budgets, the scan shift, the floorplan and scan rules, the spare table, the clock-slew check, the lanes check at 2 and 3 lanes, the four-state bench and equivalence.
Every step runs, its log lands under `build/signoff_steps`, and the target fails at the end naming each failed step, or a layout that changed during the run.
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

Other targets: `make bench`, `make bench-four-state`, `make lanes-check`, `make model`, `make place-slice`, `make place-top`, `make pictures`, `make flat-timing`, `make clock-check`, `make scan-shift`, `make spare-table`, `make spare-pictures`, `make equiv`, `make ir-sum` and `make ir-top`.
`build/` is the build folder; the flow rebuilds every stage whose inputs changed in content.

Tools the project needs:

- `signoff`, the sign-off command, which judges every level; only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools: see [tools/README.rst](tools/README.rst) for which runs each step and their versions.
- OpenROAD (pictures), Verilator, Yosys, KLayout and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`, and rumur for `make model`.
- Python 3.11 with pytest.

## Hand-off views

`make handoff` builds both levels with the slice's abstract and timing views, runs flat timing on them, extracts each level's parasitics at TT beside the flat run's SS and FF, and gathers the views into `build/handoff`.
`make handoff-collect` does the gathering alone and never rebuilds a level.
A `MANIFEST` there names the commit of the checkout (marked dirty if it has changes) and lists every file with its size and SHA-256.

| folder | contents |
|---|---|
| `mcr_slice/` | abstract LEF, GDS, routed netlist, and Liberty and SPEF at SS, TT and FF |
| `mcr_top/` | GDS with the slices merged, a netlist holding the top and the slice module, and SPEF at SS, TT and FF |
| `constraints/` | SDC of both levels in functional and scan shift mode, with the port files and every budget set of the slice |
| `flat/` | the flat timing sessions, their summary and the port table |

The step fails and writes no manifest when a view is missing or empty, or when a level's SPEF files come from more than one layout, which shows as different net counts in their extraction reports.
`make handoff-missing-check` shows it failing on stand-in files.
Note that the SDC files source the sign-off command's helper for the port budgets, which is not part of the hand-off.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mcr_pkg.sv` holds `LANES` and the register map |
| `sim/` | simulation models of the two memory macros |
| `tb/` | the self-checking top-level bench |
| `model/` | Python reference model and log replay; `model/murphi/` the Murphi models |
| `constraints/` | SDC by level and mode, and the slice's budget sets |
| `flow/` | layout scripts, one per stage, and their settings by level |
| `tools/` | tool-specific make includes, synthesis script, layout hooks and notes |
| `mk/`, `scripts/` | CI, gate and floorplan-check rules |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list; `signoff/eco/` holds release 1.2's |
| `eco/` | release 1.2: the patch of the RTL, bench and model, the metal-only change scripts, release 1.1's DEF digests and the targeted mutants |
| `tests/` | model, gate and check tests, hand-written cases, unit benches, the lanes check |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, plan, review, integration notes, model notes |
