Slice clock: the macros' lead and the insertion floor
=====================================================

This record covers the slice's clock insertion (issue class 1, review item R11): why the slice's tree stood at 243 ps at SS against the plan's 150 ps, two designed branches for the queue macros that did not shorten it, and the smaller macro lead that did.
The change is the macros' lead in the slice's settings, from 100 ps to 30 ps at SS, with the top's ECO stage taught to find a slice's pad behind a tree buffer.
The build before is that of commit ``4fe37a1``'s flow (slice DEF SHA-256 ``2510c7bac145...``, top ``79346899810c...``), the build after is that of commit ``94fa404``'s flow (slice DEF ``9e0aa7a955f8...``, GDS ``9871f86499da...``; top DEF ``80e0e6f70d71...``, GDS ``1bd1dca917ad...``).
A build at four threads and one at eight gave the same DEF at both levels, and a rebuild from the committed files the same DEF and GDS.

Cause
-----

The clock-tree stage pads the register tree behind its root until the queue macros' branch leads it by the macros' lead, and then pads that branch to the lead exactly (plan, section Macro clock tap).
On the build before, the stage's log read::

   clock pad registers: 4 buffers, mean arrival 275.8 ps at SS against 282.8
   clock pad fakeregfile_128x64: 0 buffers, mean arrival 179.4 ps at SS against 175.8

The register tree reached its registers at about 209 ps at SS, driver included, and the four pads added 66 ps so that the macros, which the branch reached at 175 ps, could lead by 100 ps.
A quarter of the slice's insertion existed only for the lead.

The macros' branch is long for a physical reason.
The clock pin is at the middle of the band edge (x = 167.5 um, y = 1.35 um) and the macros' clock pins stand at the two ends of the slice, up to 160 um away, at the far edge (y = 38.6 um).
Each macro clock pin loads its buffer with about 21 fF.
At SS each SLVT stage costs 20 to 30 ps, and 160 um of M5 (19.3 ohm and 0.17 fF a micron) adds about 65 ps where it is not repeated.

Trials that did not shorten it
------------------------------

Both were run on the placed slice of commit ``4fe37a1``'s flow, at four threads, and judged after the clock-tree stage; neither was committed.

1. A branch laid out from cells in place of the tree builder's: a BUFx16f root at the clock port, one BUFx16f driver for each side at the middle of that side's four macros, and one BUFx12f next to each macro driving its ``rclk`` and ``wclk``.
   The macros' pins came at 168.4 to 173.1 ps at SS (the tree builder's six levels: 175.3 to 176.3).
   The path showed why: the side driver took 93.7 ps, most of it the 157 um of unrepeated wire from the root.
2. The same branch with two BUFx16f repeaters on each side's long wire.
   Each repeated stage took 29 to 34 ps, and the pins came at about 175 ps again.

So no branch reaches the macros much under 170 ps at SS, and with a lead of 100 ps the registers cannot come before about 275 ps with the driver, or 243 ps as the abstract measures it.

What the lead is for
--------------------

The lead exists so that the macros' inputs hold their 50 ps at FF without a buffer each (plan, section Macro clock tap).
On the routed slice of the build before, with the macros 52.4 to 55.7 ps ahead of the registers at FF, the worst of the 1,152 macro inputs held by 28.1 ps at FF, and only 46 held by less than 40 ps.
The lead was therefore larger than the macro inputs needed by some 25 ps at FF.

Fix
---

The macros' lead is 30 ps at SS, under the register tree's own lead over the branch (about 34 ps), so that the registers get no pads and the branch none.
Hold repair in the clock-tree stage buffers the macro inputs that the smaller lead leaves short, as it does every other endpoint.

The top's tree now leads each slice pin by 64 ps less, so its registers came 64 ps earlier at SS while the slice pins stayed where they were, and its tree builder hung a BUFx16f between the second pad and each slice pin.
The ECO stage, which sizes the pad in front of a slice pin to bring the slice's registers into -6 to +3 ps of the top's at SS, stopped on slice 2 with no pad in front of the pin.
It now takes the first pad behind any buffers that drive only the pin, and when it takes a pad out, all of the pad's loads join the net before it.
From the ECO stage's log::

   eco: u_slice0 registers +1.9 ps against the top's at SS, +1.9 after 0 steps, -10.6 at FF
   eco: u_slice1 registers -2.1 ps against the top's at SS, -2.1 after 0 steps, -9.2 at FF
   eco: u_slice2 registers +3.1 ps against the top's at SS, +0.2 after 1 steps, -11.5 at FF
   eco: u_slice3 registers -3.1 ps against the top's at SS, -3.1 after 0 steps, -7.7 at FF
   eco: 4294 hold buffers trimmed on 1440 strips, hold at FF now 11.48 to 59.45 ps

Before and after
----------------

The slice's insertion is the abstract's mean register arrival without a clock driver (reports/abstract); clock lines are ``make clock-check``; flat timing is ``make flat-timing`` against the second budget set.

========================================  =====================  =====================
figure                                    ``4fe37a1``            ``94fa404``
========================================  =====================  =====================
slice insertion, SS / TT / FF (ps)        243.2 / 185.0 / 153.4  179.6 / 137.8 / 115.5
register pads in the slice                4                      0
macro lead at SS (ps)                     97.4 to 101.5          31.5 to 36.8
macro lead at FF (ps)                     54.8 to 56.3           14.5 to 17.1
slice clock skew at SS (ps)               43.9                   32.1
slice clock slew, worst at SS (ps)        70.5                   65.4
macro inputs held under 30 ps at FF       5                      102 (none under 20)
slice cells / hold buffers (routed)       47,462 / 3,676         47,211 / 3,344
slice ECO stage, setup / hold (ps)        +4.95 / +4.91          +8.73 / +4.74
top registers, mean at SS / FF (ps)       580.1 / 385.1          516.0 / 345.7
top clock skew at SS (ps)                 39.3                   31.4
top clock slew, worst at SS (ps)          55.8                   60.4
top cells / hold buffers (routed)         26,663 / 2,185         25,835 / 1,504
top's ECO stage, setup / hold (ps)        +16.80 / +11.08        +19.92 / +10.45
flat setup at SS / hold at FF (ps)        +16.52 / +3.23         +15.19 / +11.47
slice insertion in place, SS (ps)         248.8 to 250.5         181.9 to 182.0
slice insertion in place, FF (ps)         155.6 to 156.3         116.3
slice clock pins, SS (ps)                 335.0 to 339.9         333.9 to 338.9
slice clock pins, FF (ps)                 220.4 to 229.5         219.4 to 223.1
slices late by, SS (ps)                   +3.6 to +10.2          -0.1 to +4.9
slices late by, FF (ps)                   -9.1 to +0.6           -10.0 to -6.3
egress inputs, worst share (75%)          74.7%                  74.8%
egress inputs, setup margin at SS (ps)    2.9 to 4.4             2.3 to 9.0
egress inputs, hold allowance margin, SS  6.9 to 12.3            2.0 to 7.0
egress inputs, both margins a port, SS    24.9 to 26.6 (mean)    30.8 to 32.8 (mean)
egress outputs, worst share (77%)         75.6%                  74.3%
band inputs, worst share (60%)            58.9%                  57.8%
band outputs, worst share (50%)           47.0%                  41.0%
scan outputs, worst share (46%)           42.6%                  42.7%
ports over the second set                 0                      0
========================================  =====================  =====================

Cells leave out fillers, decaps and taps.
The worst flat hold is an egress output, ``egr2_desc[247]`` out of slice 2, at +11.5 ps at FF, where it was +3.2 ps on slice 0 before.
The egress inputs keep the least setup: 2.3 to 9.0 ps within 75% at SS, against 2.9 to 4.4 ps before.
Their window, the setup margin and the margin beyond the 20 ps hold allowance of one port added together, grew by about 6 ps on every port (least 24.9 to 30.8 ps), as the shorter clock paths carry less variation.
How the window splits falls to the strip's hold buffers: the ECO stage's trim now takes out 4,294 of them, down to its guard of 3 ps beyond the allowance by its own measure, so the least hold-allowance margin fell from 6.9 to 2.0 ps in flat timing, on ports whose setup margin rose (``u_slice0/egr_req_port[5]``: 7.9 and 17.3 ps before, 32.8 and 2.0 ps now).
The ports with the least setup margin have no hold buffer left to take out.

Macro inputs with the smaller lead
----------------------------------

Timed on the routed slice one corner a session, with extracted wires (``func``):

=========================================  ==========  ==========  ==========
figure                                     SS          TT          FF
=========================================  ==========  ==========  ==========
worst macro input hold (ps)                +90.5       +46.2       +20.5
the same, macro checks grown by 10% (ps)   +85.5       +41.2       +15.5
worst macro input setup (ps)               +158.5
worst read data into a register (ps)       +523.2
=========================================  ==========  ==========  ==========

The worst hold at FF is on ``raddr_in`` and the worst setup on ``wmask_in``.
Hold buffers in front of macro inputs went from 19 on 19 inputs to 117 on 51.
At the top, whose table macros keep their lead of 100 ps, the table macro inputs hold by at least 43.8 ps at FF (38.8 ps with the checks grown) and keep 131.2 ps of setup at SS.

The constraints derate the macros' delay arcs by 10% each way but leave their setup and hold checks as the view gives them.
One trial put ``set_timing_derate -cell_check 1.10`` on both macros into all four constraint files.
Synthesis then gave a different slice netlist, and its global route failed::

   [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 205% near (251.9, 27.4) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The trial was taken back, so the checks are not derated in the flow or at sign-off, and the second row above is the only figure for them.

What it did not reach
---------------------

The slice's insertion is 180 ps at SS, not the plan's 150 ps.
Two limits now meet there.
The register tree reaches its registers at 216.7 ps at SS in the clock-tree stage, driver included, through seven levels of SLVT buffers under 56 clock gates for 6,249 registers, with a skew bound of 20 ps, along a slice 335 um wide and 42 um high.
The macros' branch reaches the macros at 182.8 ps, and the 30 ps lead puts the registers no earlier than 212.8 ps, so a shallower register tree alone would be padded back to the same place.
Reaching 150 ps would take both a macro lead of zero or less, with hold buffers on many more macro inputs, and a register tree about two levels shallower, such as a designed spine with the clock gates as its taps.
A designed spine was not built: the tree builder balances gated branches only when it builds them itself, and the rework would need both levels hardened and signed off again.
One trial after this change, on the flow of commit ``28ea46e`` and not committed, asked the tree for fewer levels instead, with a lead of 10 ps and a slew aim of 70 ps in place of 60 ps, so that each leaf could drive more registers.
The tree came out slower, not shallower: the registers at 232.9 ps at SS in the clock-tree stage (216.7 ps before), the macros' branch padded by two buffers to follow, and the abstract's insertion 194.8 ps at SS against 179.6 ps.

The pictures are the routed levels of this build.

.. image:: img/slice_final_lead30.png

.. image:: img/top_final_lead30.png

Sign-off runs
-------------

Both levels of this build had whole runs of the sign-off command (version 1.6d) on 2026-12-25, the slice first, each alone on the machine but for the CI rehearsal beside the top's.
From the slice's run (``signoff run signoff/mcr_slice.toml -j 4 --record``)::

   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=6350.9 ... power_mw=84.487 period_ns=0.909 setup_slack_ns=0.007745 hold_slack_ns=0.001979 ...
   SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's worst setup is ``egr_req_valid[6]`` into its request register at SS (+7.7 ps, +2.4 ps before) and its worst hold ``egr_req_valid[5]`` at FF (+2.0 ps, +2.8 ps before), so the request inputs' window in the slice grew from 5.2 to 9.7 ps and the smaller share stayed with hold.
Its IR drop is 0.665% on VDD and 0.554% on VSS against 1.0% (0.575% and 0.541% before), the worst at the leaf buffers of the macros' branch.

From the top's run (``signoff run signoff/mcr_top.toml -j 8 --record``, about 57 minutes)::

   PASS  power        3 of 3 items passed
           note: each mcr_slice counts with the 84.49 mW of its own run
   OPEN  ir           0 of 2 items passed, 1281 s
           fail drop/VDD: 5.782 % (at most 2), 40.5 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
           fail drop/VSS: 6.2841 % (at most 2), 44 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2716 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=14940 ... cell_area_um2=3585.6 ... power_mw=526.46 period_ns=0.909 setup_slack_ns=0.017547 hold_slack_ns=0.015597 ...
   SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup is +17.5 ps at SS and its hold +15.6 ps at FF (+14.0 and +13.4 ps on the build before).
The IR check reads as on every earlier build, with each slice's current fed in at one point a supply pin, and stays pending with its ``tool:`` reason.
The project's own check on the same build (``make ir-top``) reads 1.728% on VDD and 1.893% on VSS, and 2.393% and 2.447% with the slice's own drop, and passes.
A CI rehearsal from a clean clone of commit ``94fa404`` (``.ci/run`` with an empty HOME) passed its 15 steps in 21 minutes, beside the top's sign-off run.
A second one, from a clean clone of commit ``bc76678``, passed its 15 steps in 16 minutes alone and rebuilt the same DEF at both levels.
