# Rothesay-MCR

Rothesay-MCR is the multicast replicator of a 51.2 Tb/s switch, built in ASAP7 for 1.1 GHz.
A job names a 12-bit group and carries a 32-bit buffer descriptor.
The top level (`mcr_top`) looks the group up in a 4,096 x 256-bit table held in sixteen 256x256 macros, returns the popcount with the descriptor to the buffer manager, and hands each 64-port quarter of the bitmap to one of four hardened slices (`mcr_slice`, instances `u_slice0` to `u_slice3`).
A slice peels its quarter two copies per lane per cycle and writes every copy into the queue of its port, in eight 1R1W queue macros, from which the egress schedulers pull descriptors port by port.

![Routed top level of release 1.2: four slices above and below the band of sixteen table macros](runs/img/top_final_1_2.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its floorplan, clocking and derived sizes is [doc/plan.rst](doc/plan.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).
Integration notes for the slice abstract and the constraint set are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**: the slice is at SIGNOFF PASS and the top is SIGNOFF OPEN on one check, the sign-off command's IR drop, which is a fault of the command.
Release 1.2 is release 1.1 with a revision of the specification made in metal alone at both levels: a register write to targets 5 to 7 is dropped and counted, and `CONFIG` shows the layout revision (section Releases).
The figures below come from release 1.2, commit `cf92c6b`: from `make signoff` on a clean checkout of that commit, its release runs, its hand-off, and the project's own checks on the same layouts (slice DEF SHA-256 `a3413f9f5e49...`, top `4952ed237a61...`; runs/release_1_2.rst).

- `mcr_slice`: SIGNOFF PASS, 29 checks passed, `frozen` among them (`lock` passes in the project's checkout). Setup +5.1 ps at SS, hold +2.3 ps at FF, IR drop 0.62% on VDD and 0.55% on VSS, 84.3 mW, as in release 1.1.
- `mcr_top`: SIGNOFF OPEN, 29 checks passed and `ir` open. Setup +15.3 ps at SS, hold +12.1 ps at FF, DRC, LVS, `frozen` and levels pass, 526.4 mW. The IR check feeds each slice's whole current in at one point a supply pin and reads 5.77% and 6.27%; the project's own check, which spreads each slice's current over its supply pins, reads 1.73% on VDD and 1.89% on VSS, 2.34% and 2.44% with the slice's drop (`make eco-ir-top`, runs/ir_top_own.rst).
- The change in metal alone: no cell added, removed, moved or resized at either level, and 23 nets rerouted in the slice and 24 at the top, as `frozen` counts them against release 1.1's DEFs. It uses eight spares of the slice's register block cluster, and three of the top's decoder cluster and six of its register block cluster (doc/plan.rst, section Spare cells).
- Spare cells: 37 clusters of 17 cells in each slice (629 cells, 75.5 um2) and 24 at the top (408 cells, 49.0 um2), by the units that late changes touch and on a grid over the rest; 8 and 9 are in use.
- The slice is hardened against its second budget set. Flat timing of both levels passes setup (+8.4 ps at SS) and hold (+10.9 ps at FF) in all four slice contexts, with every slice port within the second set: egress inputs at most 74.1% against 75%, egress outputs 73.2% against 77%.
- The slice's clock insertion is 177.4 ps at SS, the plan's corrected figure, and the top's registers see the clock at 540.0 ps with 21.1 ps of skew; the change leaves both trees as they were.

Every known miss stands in `signoff/pending` with its figure.
RTL freeze is declared at commit `37943c6`; release 1.2's revised RTL is a patch in `eco/` (doc/plan.rst, section RTL freeze).
Paths through the macros rest on their typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| clock | 909 ps at SS, hold also at FF | slice +5.1 / +2.3 ps, top +15.3 / +12.1 ps (setup at SS / hold at FF, sign-off) | sign-off `slack`, runs/release_1_2.rst |
| copy rate | at least 8.0 copies per slice per cycle | 8.000 (saturated all-ports phase); 8.000 for one group with a port per bank repeated every cycle | bench runs `workload`, `repeat_group` |
| two copies per lane below four lanes | 2 per lane per cycle | 4.000 at 2 lanes, 6.000 at 3 | `make eco-lanes-check` |
| port budgets | job/rsp 45%, cnt 40%, egress 65% (top) | set at the top as specified; slice second set egress 75% in and 77% out, band 60% in and 50% out, scan 55% in (shift) and 46% out | sign-off `sdc`, `constrained` |
| flat timing, four contexts, both corners | every slice port within its budget | slack +8.4 ps at SS and +10.9 ps at FF; every port within the second set, egress inputs up to 74.1% against 75% and egress outputs 73.2% against 77% | `make eco-flat-timing`, runs/release_1_2.rst |
| slice utilization | 62% | 61.6% over the rows after placement, spares included | floorplan check |
| channels between partitions | at most 10 um | 9.93 um between slices, 2.2 um slice to band | floorplan check |
| routing layers | slice M1 to M6, top M1 to M7 | kept; both levels route with 0 router markers | floorplan check, sign-off `routing` |
| SLVT share | at most 32% of cells | after placement: slice 15.5%, top 19.0%; routed: slice 21.1%, top 26.2% | floorplan check, on the placed and the routed levels |
| clock-tree slew | the SDC's 80 ps on clock paths | at most 70.3 ps (slice, SS), 60.0 ps (top, SS) | `make clock-check` |
| static IR drop | 3% in all (1.0% slice, 2.0% top) | slice 0.62% on VDD and 0.55% on VSS; top 1.73% on VDD and 1.89% on VSS, 2.34% and 2.44% with the slice's drop (own check); the sign-off check reads 5.77% and 6.27% with each slice's current fed in at one point a pin, pending with a `tool:` reason | sign-off `ir`, `make eco-ir-top` |
| size | planned 67,000 cells a slice, 22,000 at the top | slice 39,788 synthesized from the revised RTL, 48,019 placed when routed; top 14,914 synthesized, 26,784 placed when routed | sign-off `size` and `placement`, runs/README.rst |
| spare cells | about 1% to 2% of each level's cell area | slice 75.5 um2 (1.2%), top 49.0 um2 (1.3%); every kind in every unit's region and on the grid; 8 in use in each slice and 9 at the top | `make eco-spare-table`, runs/spare_table_slice_1_2.txt, runs/spare_table_top_1_2.txt |
| mutants | 26 of 30, 14 of 20 in control logic | slice 29 of 30, 18 of 20; top 27 of 30, 20 of 20; 21 of 21 targeted mutants of release 1.2's changed lines | sign-off `mutants`, `make eco-mutants` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage`, in CI |
| equivalence | routed netlist equal to the RTL | both changed levels proved equal to the revised RTL, with `scan_en` held at 0 | `make eco-equiv`, sign-off `equiv` and `rtl` |
| scan | 8 chains a level, top chain k through slices 0 to 3 | all 16 chains shift a pattern and both flushes in simulation of the changed netlists, spare flops included | `make eco-scan-shift` |
| change in metal alone | release 1.1's cells, fill, placement, pins, outline and clock tree kept | no cell added, removed, resized or moved; 23 nets rerouted in the slice and 24 at the top; M7 to M9 of the slice and M8 and M9 of the top unchanged | sign-off `frozen` |

`LANES` is 6, the top of its range, because the placed slice is far under the 67,000-cell estimate at every lane count (runs/slice_lanes.rst).

### Closed

- Specification, reference model with its tests, and the whole RTL at full size: four slices, 16 table macros, 32 queue macros, 256 ports. RTL freeze at `37943c6`.
- Self-checking bench from the specification: twelve runs, passing in both simulators and replayed by the reference model; mutants answered with better tests where a test can see them, and the rest explained in the plan.
- Murphi models of per-port order and of the job credits (`make model`, outside CI), with broken variants that fail.
- Constraints by mode for both levels, with the slice's first budgets and its second set, made once from flat timing (runs/rebudget.rst); synthesis keeps the first set, since with the second its netlist overflowed in global route.
- Both levels synthesized, floorplanned, power grid, taps, spare cells, eight scan chains stitched by location, placed, clock trees with the macros tapped early and the slices led by their insertion, routed with no router marker, an ECO stage, fill and GDS; the whole flow with its routed gates takes under 10 minutes on 8 threads.
- Spare cells at both levels, placed before global placement by the units that late changes touch, found from a trial placement, and on a grid over the rest; a spare table shows every kind in every region and the distance from each unit's registers to the nearest spare of each kind, and fails on a layout without spares (runs/spares.rst).
- The slice's abstract and a timing view per corner, each written in a session of its own without the port drivers.
- Whole sign-off runs at both levels on the builds of releases 1.1 and 1.2, as on the builds of commits `95a4e24`, `94fa404`'s and `4fe37a1`'s flows before them: the slice at SIGNOFF PASS, the top SIGNOFF OPEN on the command's IR check alone.
- The plan's slice insertion is corrected to the measured figure, with what holds it (design review T7), and the top's clock skew is traced to the tree's estimate of clock wire and recorded with the fixes tried (T8).
- The macros' setup and hold checks carry the 10% derate of their typical-only views at both levels, from the clock tree on and at sign-off (review item T2, runs/check_derate.rst).
- The top's ECO stage repairs each slice pin whose top side uses more than its share of the slice budgets, as flat timing counts it, and sets each slice's clock offset by trying every pad size, after the clock-tree stage has set it early by what routing adds (runs/check_derate.rst); both stages keep a pad held while the pad before it is tried.
- The ECO stage puts a repeater halfway along a routed clock leg whose buffer input is over 70 ps at SS, and swaps the slice's egress request and output registers to SLVT flops (runs/spares.rst).
- The rebudget's last misses (`flat_budget`, review items R9 and R11): the slice clock pins on the top's register tree, with pads that the ECO stage sizes to a window on each slice's offset, put every slice port within the second set in all four contexts (runs/clock_tree_shared.rst).
- The slice's queue macros lead its registers by 30 ps at SS in place of 100 ps, which took 66 ps of pads out of the slice's tree and 64 ps out of the top's (runs/slice_clock_lead.rst).
- Egress timing closed at both levels and in flat timing: SLVT request registers and input chains in the slice, SLVT egress strips at the top, hold buffers per endpoint, and a window on the slices' clock offset, all in the ECO stage (runs/egress_chains.rst); the ECO stage then takes out the strips' hold buffers that the routed top no longer needs (runs/rebudget.rst).
- The top's grid: M7 straps at the core pitch, dense M8 and M9 meshes and seven bump rows a rail, within the top's 2.0% in the own IR check, which fails on a bad input in CI's tests.
- Hand-off views gathered by `make handoff`, which fails on a missing or empty view.
- Own checks, each seen to fail on a bad input: flat timing (failing on negative slack and on ports over their budget unless pending), the top's IR drop, clock-tree slew, scan shift, IR sum, floorplan and scan rules with the SLVT share, the spare table, and the four-state reset check.
- Release 1.2: the revision of the specification in the interface specification, the reference model, the bench and the RTL, as a patch applied to a copy of the frozen sources; the bench kills all 21 targeted mutants of the changed lines, and coverage stays at 100%.
- The metal-only change at both levels as a flow stage (`eco/metal_slice.tcl`, `eco/metal_top.tcl`) on release 1.1's routed databases, rebuilt from the frozen sources and checked against release 1.1's DEF digests first: 8 spares in each slice and 9 at the top, no cell added, removed, moved or resized, `frozen`, `equiv` and `rtl` passing at both levels, and the worst slack of neither level moved.
- The spare table and pictures mark the spares in use (runs/img/slice_spares_1_2.png, runs/img/top_spares_1_2.png).

### Open

- The top's sign-off IR check feeds each slice's whole current in at one point on each of its M6 supply pins, at the slice's middle (5.77% and 6.27% on the build of release 1.2), so `mcr_top:ir:drop` stays pending with a `tool:` reason and `make eco-ir-top` stands in for it. Tried again with the command's version 1.6d in the release 1.2 runs on 2026-12-25, it read the same as before.
- Little margin: the slice's hold is +2.3 ps at FF and its setup +5.1 ps at SS in its sign-off run, and in flat timing the egress inputs keep 8.2 ps within their 75% and 3.6 ps beyond the 20 ps hold allowance at the least.
- The top's clock skew moves from build to build with where the long branches of its tree fall, because the tree is balanced on an estimate of clock wire that routing beats by about 0.17 ps an um of path (21.1 ps at SS on the builds of releases 1.1 and 1.2, 46.2 ps on that of commit `95a4e24`); fixes that estimate the wire on M6 or M7 or pad early branches cost the top 13 to 19 ps of setup slack and were not taken (doc/plan.rst, section Clock).
- M1 is not among the layers that `frozen` keeps: every rewired pin takes a new V1 cut, whose enclosure the check counts as a change of M1, although no M1 wire is drawn. A trial of the check with M1 listed failed on such cuts alone at both levels. Spare pins brought up to M2 in a new base layout would let a later change keep M1.
- A change repeated over every slot entry or port needs more gates than the clusters hold (design review S1). The first form of the top's drop change, eleven spares over two clusters, missed setup by 344 ps at SS and was replaced (runs/release_1_2.rst).
- The targeted mutants of the changed lines (`make eco-mutants`, 15 minutes) and the unit benches run outside CI.
- The seventh bump row of each rail puts pads at the die's edge, which the package must allow (runs/ir_top_own.rst).

## Releases

| release | commit | `mcr_slice` | `mcr_top` |
|---|---|---|---|
| 1.0 | flow of `14442fc`, release runs on `46de8e2` | SIGNOFF PASS, 29 passed | fails its release run on the sign-off command's IR check alone (SIGNOFF OPEN in a plain run); **not signed off** |
| 1.1 | `d3b3bee` (the flow of `2559b70`) | SIGNOFF PASS, 28 passed, in `make signoff` from a clean checkout and in its release run | SIGNOFF OPEN on the sign-off command's IR check alone in `make signoff`; fails its release run on that check alone (28 passed); **not signed off** |
| 1.2 | `cf92c6b` | SIGNOFF PASS, 29 passed, `frozen` among them, in `make signoff` from a clean checkout and in its release run | SIGNOFF OPEN on the sign-off command's IR check alone in `make signoff` (29 passed, `frozen` among them); fails its release run on that check alone (29 passed); **not signed off** |

Release 1.1 adds spare cells for changes in metal alone and changes nothing in the function.
Release 1.2 makes the revision of the specification that doc/interface.rst names in its section Revisions, in metal alone on release 1.1's layouts: a register write to targets 5 to 7 is dropped and counted as an unknown opcode is, and `CONFIG` bits 31:24 (`REVISION`) read 1 at the top and in every slice, where releases 1.0 and 1.1 read 0.
Its pins, outlines, placement, fill and clock trees are those of release 1.1, and the slice's abstract LEF is the same file; the slice's GDS, netlist and timing views and the top's GDS and netlist change (doc/integration.rst, section Release 1.2).

| figure | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|
| slice setup / hold | +0.4 / +2.1 ps | +5.1 / +2.3 ps | +5.1 / +2.3 ps |
| top setup / hold | +4.6 / +6.5 ps | +15.3 / +12.1 ps | +15.3 / +12.1 ps |
| slice cells placed, cell area | 47,324, 6,363.6 um2 | 48,019, 6,429.4 um2 | 48,019, 6,429.4 um2 |
| top cells placed, cell area | 30,385, 3,968.8 um2 | 26,784, 3,759.9 um2 | 26,784, 3,759.9 um2 |
| slice utilization | 60.9% | 61.6% | 61.6% |
| slice power, leakage at TT | 84.4 mW, 1.19 mW | 84.3 mW, 1.18 mW | 84.3 mW, 1.18 mW |
| top power, leakage at TT | 526.5 mW, 2.22 mW | 526.4 mW, 2.19 mW | 526.4 mW, 2.19 mW |
| spare cells, in use | none | 629 a slice, 408 at the top, none in use | the same, 8 in each slice and 9 at the top in use |
| slice insertion at SS (abstract) | 257.2 ps | 177.4 ps | 177.4 ps |
| own IR check, top | 1.73% / 1.89% | 1.73% / 1.89% | 1.73% / 1.89% |

How to rebuild each release:

- Release 1.2: `make signoff` (or `make eco-layout` for the layouts alone) on commit `cf92c6b`. The flow first rebuilds release 1.1's layouts from the frozen sources, which are those of release 1.1, and `scripts/base_check.py` stops the change unless their DEFs have release 1.1's SHA-256 (`eco/release_1_1.sha256`). `eco/metal_slice.tcl` and `eco/metal_top.tcl` then make the change on the routed databases, and the results land in `build/eco/`. The revised RTL, bench and model are the patch `eco/revision_1_2.patch`, applied to a copy in `build/eco/src`.
- Release 1.1: check out commit `d3b3bee` and run `make gds-slice abstract-slice gds-top` with an empty build folder; it gives the released DEFs (SHA-256 `a6510c54ceff...` for the slice and `7a138af0f3bb...` for the top). The same command on later commits builds the same layouts into `build/slice` and `build/top`.
- Release 1.0: check out commit `14442fc` and run the same command with an empty build folder; it gives the released DEFs (SHA-256 `2ddb9d5c902c...` for the slice and `8f0b5c05e591...` for the top), as a rebuild at four threads on 2026-12-25 did (the release was built at eight). Its sign-off configuration and pending list are those of commit `46de8e2`.

`make handoff` on each release's commit gathers that release's views; on commit `cf92c6b` it gathered 28 views, 724 MB, in `build/eco/handoff`.

## Building and testing

The test command, which CI runs:

    make ci

It runs, for release 1.2, the sign-off command's lock, design and bench checks with mutants and coverage on the patched copy, the model and check tests of both the frozen and the patched sources, the flow at full size on both levels through the ECO stage and GDS with the metal-only change on top, the flow's gates against `signoff/pending` (timing, router markers, unrouted nets), the early sign-off check on each placed level, and on the changed layouts the floorplan and scan rules, the spare table, the clock-slew check, the scan shift simulation, equivalence with the revised RTL, and flat timing. A run from a clean clone of commit `b3b8ab1`, whose files differ from the release commit's in documents alone, passed all 15 steps in 19 minutes, rebuilding release 1.1's layouts with their released DEFs and the change with release 1.2's.
Other targets: `make bench`, `make bench-four-state`, `make lanes-check`, `make model`, `make place-slice`, `make place-top`, `make pictures`, `make flat-timing`, `make clock-check`, `make scan-shift`, `make spare-table`, `make spare-pictures`, `make ir-sum`, `make ir-top` on release 1.1's layouts in `build/`; `make eco-source`, `make eco-layout`, `make eco-pictures`, `make eco-mutants` and `make eco-` followed by `equiv`, `spare-table`, `floorplan-check`, `clock-check`, `scan-shift`, `flat-timing`, `ir-top`, `bench-four-state` or `lanes-check` for release 1.2 in `build/eco/`; and `make signoff` for release 1.2's whole sign-off runs and own checks.
`build/` is the build folder; the flow rebuilds every stage whose inputs changed in content.

Tools the project needs:

- `signoff`, the sign-off command, which judges every level; only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools: see [tools/README.rst](tools/README.rst) for which runs each step and their versions.
- OpenROAD (pictures), Verilator, Yosys, KLayout and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`, and rumur for `make model`.
- Python 3.11 with pytest.

## Hand-off views

`make handoff` builds release 1.2's layouts with the slice's abstract and timing views, runs flat timing on them, extracts each level's parasitics at TT beside the flat run's SS and FF, and gathers the views into `build/eco/handoff`.
`make handoff-collect BUILD=build/eco` does the gathering alone and never rebuilds a level.
A `MANIFEST` there names the commit of the checkout (marked dirty if it has changes) and lists every file with its size and SHA-256.

| folder | contents |
|---|---|
| `mcr_slice/` | abstract LEF, GDS, routed netlist, and Liberty and SPEF at SS, TT and FF |
| `mcr_top/` | GDS with the slices merged, a netlist holding the top and the slice module, and SPEF at SS, TT and FF |
| `constraints/` | SDC of both levels in functional and scan shift mode, with the port files and every budget set of the slice |
| `flat/` | the flat timing sessions, their summary and the port table |

The step fails and writes no manifest when a view is missing or empty, or when a level's SPEF files come from more than one layout, which shows as different net counts in their extraction reports.
`make handoff-missing-check`, run in CI, shows it failing on stand-in files.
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
| `signoff/` | sign-off configurations (release 1.2's under `signoff/eco/`), the specification's locked limits and the pending list |
| `eco/` | release 1.2: the patch of the RTL, bench and model, the metal-only change scripts, release 1.1's DEF digests and the targeted mutants |
| `tests/` | model, gate and check tests, hand-written cases, unit benches, the lanes check |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, plan, review, integration notes, model notes |
