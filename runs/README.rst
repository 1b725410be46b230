Runs
====

This table lists the layout runs that decided something, with the record that describes each.
Timing is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, after placement with ideal clocks, or after the clock tree and routing with the tree propagated.
Placed hold is read before any clock tree or hold repair, so it only shows what the tree must mend. After the tree, hold is the worse of SS and FF.
Paths through the queue and table macros rest on their typical views, and the top's paths through the slices on a view of the placed slice, so those figures are estimates.
DRC is the detailed router's count of markers.
Overflow is the share of the die that a global route after placement finds over capacity, and area is the standard cell and tap area.

=============================  =====  =====  =====  ========  =========  =====  ========  =====  ==========  ======  ===========
record                         level  LANES  stage  WNS (ps)  TNS (ps)   hold   overflow  DRC    area (um2)  cells   utilization
=============================  =====  =====  =====  ========  =========  =====  ========  =====  ==========  ======  ===========
First placement of the slice   slice  5      place  +22.9     0          -26.8  --        --     5,566       39,455  --
First placement of the slice   slice  5      place  +42.8     0          -26.7  16%       --     5,393       37,711  58.7%
Slice size against lanes       slice  4      place  +45.9     0          -27.4  8%        --     4,787       32,562  52.1%
Slice size against lanes       slice  6      place  +19.3     0          -29.2  23%       --     6,030       43,166  61.1%
First placement of the top     top    5      place  -270.2    -3,233.4   +21.8  --        --     3,858       24,759  3.3%
First placement of the top     top    5      place  -191.8    -1,181.6   +24.7  0         --     3,843       24,552  3.2%
Six-lane slice                 slice  6      place  +24.0     0          -29.3  24%       --     6,034       43,371  61.1%
Six-lane slice, banks at ends  slice  6      place  +44.1     0          -28.9  19%       --     5,985       42,323  60.6%
Six-lane slice                 top    6      place  +42.3     0          +22.8  0         --     3,853       24,383  3.3%
Slice clock tree and route     slice  6      cts    +2.2      0          -14.6  --        --     --          --      --
Slice clock tree and route     slice  6      route  --        --         --     20%       5,578  --          --      --
Slice clock tree and route     slice  6      route  +9.7      0          -13.9  20%       1,812  --          --      --
Slice clock tree and route     slice  6      route  -17.6     -148.0     -17.6  20%       2,739  6,340       46,198  65%
Top clock tree and route       top    6      cts    -7.6      -299.0     -44.6  --        --     --          --      --
Top clock tree and route       top    6      route  -2.1      -25.5      -31.1  0         0      4,354       29,434  --
Routability-driven slice       slice  6      place  +33.7     0          -26.2  0         --     6,012       42,841  60.9%
Routability-driven slice       slice  6      cts    +0.7      0          -14.5  --        --     --          --      --
Routability-driven slice       slice  6      route  +4.7      0          -17.8  --        0      6,373       46,635  65%
Routability-driven slice       slice  6      route  +4.6      0          -17.8  --        0      6,374       46,649  65%
Top on the clean slice         top    6      place  +66.4     0          +39.4  0         --     3,831       23,778  3.3%
Top on the clean slice         top    6      cts    +1.5      0          -30.5  --        --     --          --      --
Top on the clean slice         top    6      route  -6.8      -169.3     -4.2   --        0      3,949       29,978  --
Top on the clean slice         top    6      place  +48.7     0          +29.3  0         --     3,826       23,947  3.3%
Top on the clean slice         top    6      route  -26.0     -18,701.5  -15.9  --        0      4,098       32,177  --
Top on the clean slice         top    6      place  +70.3     0          +31.0  0         --     3,856       24,570  3.3%
Top on the clean slice         top    6      route  -15.3     -449.2     -13.9  --        0      3,855       29,208  --
SLVT input chains              slice  6      route  +0.5      0          +5.3   --        0      6,364       47,324  65%
SLVT input chains              top    6      route  +0.8      0          +14.3  --        0      3,969       30,385  --
Egress strip trim              top    6      route  +16.5     0          +10.1  --        0      --          27,435  --
Second budget set              slice  6      route  +5.0      0          +4.9   --        0      6,380       47,454  65%
Second budget set              top    6      route  +11.9     0          +10.4  --        0      3,650       26,723  --
Slices on the top's tree       top    6      route  +16.8     0          +11.1  --        0      3,721       26,643  --
Smaller macro lead             slice  6      route  +8.7      0          +4.7   --        0      6,351       47,203  65%
Smaller macro lead             top    6      route  +19.9     0          +10.5  --        0      3,586       25,815  --
Macro checks derated           slice  6      route  +6.2      0          +4.3   --        0      6,346       46,995  65%
Macro checks derated           top    6      route  +20.1     0          +11.5  --        0      3,609       26,098  --
Spare cells                    slice  6      route  -7.7      -22.9      +5.3   --        0      --          --      --
Spare cells                    slice  6      route  +1.7      0          +5.5   --        0      6,429       48,019  65%
Spare cells                    top    6      route  +15.4     0          +11.9  --        0      3,760       26,784  --
Release 1.3                    slice  6      place  +24.1     0          -29.3  22%       --     --          --      63.5%
Release 1.3                    slice  6      place  -27.1     -81.4      -29.5  33%       --     --          --      64.0%
Release 1.3                    slice  6      route  +0.3      0          +3.1   23%       0      --          --      63.8%
Release 1.3                    slice  6      place  +28.6     0          -27.6  35%       --     --          --      66.3%
Release 1.3                    slice  6      place  +39.0     0          -27.3  37%       --     --          --      66.2%
Release 1.3                    slice  6      route  -4.4      -18.2      +7.5   26%       0      --          --      63.6%
Release 1.3                    slice  6      route  +7.8      0          +6.8   --        0      6,963       50,331  64.2%
Release 1.3                    top    6      route  +10.4     0          +13.1  --        0      6,043       45,961  --
Release 1.4                    slice  6      place  +30.1     0          -27.6  --        --     --          --      64.6%
Release 1.4                    slice  6      route  -81.7     -7,518.9   +2.6   35%       3,617  --          --      --
Release 1.4                    slice  6      place  +35.9     0          -27.9  --        --     --          --      66.0%
Release 1.4                    slice  6      route  -22.5     -135.9     +1.1   32%       11     --          --      --
Release 1.4                    slice  6      place  +42.3     0          -27.1  33%       --     --          --      66.8%
Release 1.4                    slice  6      place  +33.1     0          -27.8  37%       --     --          --      67.0%
Release 1.4                    slice  6      place  +33.1     0          -27.9  40%       --     --          --      65.4%
Release 1.4                    top    6      route  +26.8     0          +14.4  --        0      3,662       25,928  --
Release 1.5                    slice  6      place  +12.4     0          -28.8  31%       --     --          --      65.2%
Release 1.5                    slice  6      route  -46.9     -2,505.4   +5.0   29%       0      --          --      64.9%
Release 1.5                    slice  6      route  +1.6      0          +5.3   27%       0      6,909       50,186  63.6%
Release 1.5                    top    6      route  +21.0     0          +15.1  --        0      3,726       27,000  --
=============================  =====  =====  =====  ========  =========  =====  ========  =====  ==========  ======  ===========

Within a record the rows are runs in order, the first before its fixes.
The first slice run came before the flow reported utilization over the rows, and the first runs of both levels before it reported congestion.
In the five-lane top runs the worst slack is set by scan links in functional mode (-23.0 ps without them). The constraints have since taken those links out of functional setup, with their reason.
At the top, 75 to 248 gcell edges pass the router's adjusted capacity, all with free tracks, which the table shows as 0.
The utilization of the top is over the rows that the slices and macros leave, most of which the band's spare area holds.
Routed rows count cells without fill and taps, and the routed top's timing is from the gate, one corner a session, where the other routed rows are from the stage's own report with SS and FF loaded together.
The first slice route stopped before it wrote any timing, at the filler step.
The egress strip trim row is the top of commit ``fa8f1d7``'s flow on the unchanged slice, with its cells counted from the routed netlist; the second budget set rows are the rehardened levels of commit ``8b3c968``'s flow, the row of the slices on the top's tree the top of commit ``4fe37a1``'s flow on the same slice, the smaller macro lead rows both levels of commit ``94fa404``'s flow, the macro checks derated rows both levels of commit ``95a4e24``, and the spare cells rows the first slice with spares and both levels of release 1.1 (commit ``2559b70``'s flow), each with timing from the ECO stage's own report and area and cells from the whole sign-off runs.
The release 1.3 rows are the slice runs of runs/release_1_3.rst in order, with the overflow from each route stage's global route and the placer's utilization, and the final build of both levels (commit ``1f02856``), whose area and cells come from the whole sign-off runs.
The release 1.4 slice rows are the fixes of the design review's row N1 in runs/release_1_4.rst, in its table's order: the dispatch guard (placed, then routed), the lane that peels one copy past a stuck entry (placed, then routed with up to four further detailed route calls), both, both with the job FIFO's registers over the band, and the guard with them; the last three failed global route, whose overflow the table gives, and the routed rows' timing is the route stage's report after repair. The top row is the final build (commit ``fe8bbc4``), with timing, area and cells from its whole sign-off run.
The release 1.5 slice rows are the three forms of the peel map in runs/release_1_5.rst, in its table's order: the first failed global route, and the two route rows are after the ECO stage, with the overflow from the route stage's global route and the placer's utilization; the last is the release's slice, whose area and cells come from its whole sign-off run, as do the top row's timing, area and cells.
The routability-driven slice's placement gave no warning of the router's estimate, which the table shows as 0; the route rows are after the ECO stage, whose one slew buffer left timing unchanged, and the second is the final build (commit ``85110ed``), whose ECO stage also put back 14 input port buffers.

runs/signoff.csv is generated: the sign-off command writes each level's main figures there with ``--record``, and later whole runs compare their figures with it.
The rows now come from ``make signoff SIGNOFF_ARGS=--record`` on release 1.5's build (commit ``bc8ce05``, whose flow and RTL are those of ``cbff1b3``), on 2026-12-26 (runs/release_1_5.rst).

Records
-------

* First placement of the slice: the first full slice netlist, the outline and its derivation, the congestion over the macro column, and the floorplan and grid faults met on the way.
* Slice size against the number of peel lanes: synthesized and placed cell counts at 4, 5 and 6 lanes.
* First placement of the top: the top floorplan, the scan links that cross the die, the partial count path, and the edge registers and chain order that mended two misses.
* Six-lane slice and where its banks stand: the congestion of a bank in every eighth, and the banks closed up at the ends, which route in the estimate.
* Clock tree and first route of the slice: the register tree and the macros' early branch, the router markers left in the middle column, and the egress inputs that miss both ways.
* Clock tree and first route of the top: the slice branch and its offset at SS and FF, the clean route, and the misses on the egress pass-throughs.
* First whole sign-off run of the slice (runs/slice_signoff_first.rst): SIGNOFF FAIL, with the function checks blocked by a missing macro model in the configuration and drc and lvs in the unfinished middle column.
* First flat timing of both levels (runs/flat_timing_first.rst): the result before rebudget, with 128 egress request paths into the slices missing setup by up to 42.7 ps at SS, the slices' registers 44 ps ahead of the top's at SS, and every slice port against its budget.
* First IR drop at both levels (runs/ir_first.rst): the bump array, each level's power, the slice at 0.54% of its 1.0% share, and the top at 24.5% and 33.7% on a renamed copy of its DEF, whose own netlist does not build and whose slices load the grid at one point each.
* Routability-driven placement and a clean route of the slice (runs/slice_route_clean.rst): the crossbar column that the router could not finish, the bank pitch, five trials, and a route with no marker.
* The top on the clean slice, with a new slice clock lead (runs/top_slice_lead.rst): the slice insertion without its port driver, 20 ps more lead for the branch's wire, port nets that the sign-off netlist can build, and the pass-through misses down to 6.8 ps of setup and 4.2 ps of hold, up to 26.0 and 15.9 ps with the slice's port buffers back, and 15.3 and 13.9 ps on the final build with the new scan chain order.
* Whole sign-off runs of the clean slice (runs/slice_signoff_second.rst): SIGNOFF OPEN with 27 checks passed and hold open on the egress request inputs, the port buffers that the first of the three runs found missing, and runs/signoff.csv.
* First whole sign-off runs of the top (runs/top_signoff_first.rst): the slice 0 scan inputs that the chain order left on the chains' tails, the new order, and SIGNOFF OPEN with 26 checks passed and slack, IR and levels open.
* Closing the egress interface at both levels: the budgets' reference pin read after the wires, SLVT clock pads, early request registers and repair on the routed databases (builds e1 to e5), and the slice's whole sign-off run on that flow.
* SLVT input chains, the slice's sign-off and the top on the dense grid (runs/egress_chains.rst): SLVT request registers and input chains with per-endpoint hold buffers in the slice, SLVT egress strips and a clock-lead window at the top, the slice at SIGNOFF PASS, and the top SIGNOFF OPEN on the tool's lumped IR check alone.
* Release 1.0 (runs/release_1_0.rst): the release runs of the build of commit ``14442fc``'s flow, SIGNOFF PASS for the slice and SIGNOFF FAIL for the top on the command's lumped IR check alone, with the project's own checks on the same build.
* Rebudget of the slice ports (runs/rebudget.rst): the trim of the egress strips' hold buffers in the top's ECO stage, the slice's second budget set and both levels hardened against it, the slice at SIGNOFF PASS and the top SIGNOFF OPEN on the command's IR check alone, and the attempts that left the egress request inputs over their budget.
* Slice clock pins on the top's register tree (runs/clock_tree_shared.rst): the pads at each slice pin that the ECO stage sizes to a window on the slice's offset, the guard in the strip trim, every slice port within the second set in flat timing, and the two trials before it.
* The slice's macro lead and its insertion floor (runs/slice_clock_lead.rst): the register pads that the queue macros' 100 ps lead put in the slice's tree, two designed branches to the macros that were no faster, the lead at 30 ps, the slice's insertion from 243 to 180 ps at SS, and whole sign-off runs of both levels on that build.
* Macro checks derated, and the top's flow on the slice budgets (runs/check_derate.rst): the macros' setup and hold checks grown by 10% from the clock tree on, the slices' clock offsets set at the tree and by a search over pad sizes in the ECO stage, the ECO stage's repair of slice pins over their budget share, and whole sign-off runs of both levels on that build.
* Spare cells at both levels (runs/spares.rst): the spares stage and its trial placement, the egress outputs that the spares' clock tree left 7.7 ps short, the tie nets' names, the review's SLVT clusters, the pad held in front of a pad, the clock repeater, and the cost against release 1.0 and the build of commit ``95a4e24``.
* Release 1.1 (runs/release_1_1.rst): ``make signoff`` from a clean checkout of the release commit, the release runs of both levels, and the hand-off views.
* Release 1.2 (runs/release_1_2.rst): the revision of the specification made in metal alone on release 1.1's layouts, with the base check, the change's record and timing at each level, the frozen and whole sign-off runs, the own checks and the targeted mutants.
* Release 1.3 (runs/release_1_3.rst): the new layout of both levels with three defects mended, the slice runs that failed global route and why, the fixes of the design review's case that did not route, the band strip and ECO margin, and ``make signoff`` of the release commit with its own checks.
* Release 1.4 (runs/release_1_4.rst): the top laid out anew without the layout tool's crosstalk cures, which had taken the slices' band and scan ports past their budgets, three more fixes of the design review's row N1 that did not route, the top's IR check tried again, and ``make signoff`` of the release build with its own checks.
* Release 1.5 (runs/release_1_5.rst): the slice's full-port stall of the design review's row N1 and its cause, room kept at the peel through a registered peel map, the three forms laid out, the bench's mutants answered, and ``make signoff`` of the release build with its own checks.
