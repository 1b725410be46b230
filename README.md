# Rothesay-MCR

Rothesay-MCR is the multicast replicator of a 51.2 Tb/s switch, built in ASAP7 for 1.1 GHz.
A job names a 12-bit group and carries a 32-bit buffer descriptor.
The top level (`mcr_top`) looks the group up in a 4,096 x 256-bit table held in sixteen 256x256 macros, returns the popcount with the descriptor to the buffer manager, and hands each 64-port quarter of the bitmap to one of four hardened slices (`mcr_slice`, instances `u_slice0` to `u_slice3`).
A slice peels its quarter two copies per lane per cycle and writes every copy into the queue of its port, in eight 1R1W queue macros, from which the egress schedulers pull descriptors port by port.

![Placed top level: four slices above and below the band of sixteen table macros](runs/img/top_place.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with its floorplan, clocking and derived sizes is [doc/plan.rst](doc/plan.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).
Integration notes for the slice abstract and the constraint set are in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The one whole sign-off run so far, of the slice, ended in SIGNOFF FAIL (runs/slice_signoff_first.rst), and the top has had only subsets of the checks; every known miss stands in `signoff/pending` with its figure.
Placement figures come from commit `c19455e`, routed and sign-off figures from the runs of commit `3c9a7eb`'s flow, as named in [runs/README.rst](runs/README.rst).
Timing after placement is at SS with ideal clocks, 5% OCV and 27 ps of setup uncertainty; paths through the macros rest on their typical-only views and are estimates.

| target | specification | measured | where |
|---|---|---|---|
| clock | 909 ps at SS, hold also at FF | placed, ideal clock: slice +36.9 ps, top +74.1 ps setup (`c19455e`). Routed, extracted: slice -20.0 ps setup at SS and -12.4 ps hold at FF (sign-off); top -41.9 ps setup at SS and -41.1 ps hold at FF, all on the egress ports (runs/top_clock_route.rst) | placement reports, sign-off, routed gate |
| copy rate | at least 8.0 copies per slice per cycle | 8.000 (saturated all-ports phase); 8.000 for one group with a port per bank repeated every cycle | bench runs `workload`, `repeat_group` |
| two copies per lane below four lanes | 2 per lane per cycle | 4.000 at 2 lanes, 6.000 at 3 | `make lanes-check` |
| port budgets | job/rsp 45%, cnt 40%, egress 65% (top) | set at the top as specified; slice first set egress 75%, band side 40% | early sign-off check passes `sdc`, `constrained`, `exceptions` |
| flat timing, four contexts, both corners | every slice port within its budget | not run | |
| slice utilization | 62% | 60.6% over the rows, 61.2% over the core less macros and halos | floorplan check |
| channels between partitions | at most 10 um | 9.93 um between slices, 2.2 um slice to band | floorplan check |
| routing layers | slice M1 to M6, top M1 to M7 | kept by the flow's settings; the top routes with 0 router markers, the slice leaves 2,739 in its middle column | floorplan check, router |
| SLVT share | at most 32% of cells | slice 19.9%, top 11.0% after placement | placement reports |
| static IR drop | 3% in all | not run | |
| size | planned 67,000 cells a slice, 22,000 at the top | slice 39,460 synthesized, 43,166 placed at `LANES` = 6; top 24,244 placed | runs/slice_lanes.rst |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | passes | sign-off `coverage` |
| equivalence | placed netlist equal to the RTL | both levels proved, with `scan_en` held at 0 | `make equiv-slice equiv-top` |

`LANES` is 6, the top of its range, because the placed slice is far under the 67,000-cell estimate at every lane count (runs/slice_lanes.rst).

### Closed

- Specification, reference model with its tests, and the whole RTL at full size: four slices, 16 table macros, 32 queue macros, 256 ports.
- Self-checking bench from the specification: twelve runs, all passing in both simulators, and replayed by the reference model.
- Murphi models of per-port order and of the job credits (`make model`, outside CI), with broken variants that fail.
- Constraints by mode for both levels, with the slice's first budgets.
- Both levels synthesized, floorplanned from the data flow, power grid, taps, scan flops swapped and stitched in eight chains, placed and repaired within the timing target at SS, then taken through clock trees (macro clock pins tapped early: 61 to 64 ps at FF in the slice, 47 to 51 ps at the top), routing, fill and GDS; the whole flow takes about 15 minutes on 8 threads.

### Open

- The slice's detailed route: 2,739 markers and 304 shorts in the middle column, which also give its drc and lvs failures.
- The egress ports at both levels miss setup and hold after routing; the slices' registers see the clock 37 to 42 ps after the top's at FF against the 20 ps allowance. This is the rebudget's work.
- The slices' `reg_rdata` outputs exceed the 320 ps slew limit at the top (369 ps worst).
- A clean whole sign-off run at both levels, flat timing across the levels, IR with the bump model, the rebudget and the hand-off views.
- Scan shift simulation through every chain, and the clock-slew measurement that the SDC's clock-path transition limit calls for.
- RTL freeze has not been declared.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design and bench checks with mutants and coverage, the model and check tests, the flow at full size on both levels, the flow's gates against `signoff/pending`, the early sign-off check on each placed level, the floorplan and scan rules, and equivalence.
Other targets: `make bench`, `make bench-four-state`, `make lanes-check`, `make model`, `make place-slice`, `make place-top`, `make pictures`, and `make signoff` for whole sign-off runs.
`build/` is the build folder; the flow rebuilds every stage whose inputs changed in content.

Tools the project needs:

- `signoff`, the sign-off command, which judges every level; only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence tools: see [tools/README.rst](tools/README.rst) for which runs each step and their versions.
- OpenROAD (pictures), Verilator, Yosys, KLayout and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`, and rumur for `make model`.
- Python 3.11 with pytest.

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
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `tests/` | model, gate and check tests, hand-written cases, unit benches, the lanes check |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, plan, review, integration notes, model notes |
