Rebudget of the slice ports
===========================

This record covers the trim of the top's egress strips (commit ``fa8f1d7``), the slice's second budget set and the rehardening of both levels against it (commit ``8b3c968``), and the attempts that did not close the last egress misses.
It answers class 3 of the closure issue (review item R9), and the strip part of classes 2 and 4.

Where the time went
-------------------

On the build of commit ``14442fc``'s flow, flat timing put the egress outputs 80.8% of the cycle outside the slice and the egress inputs 77.1%, against the first set's 75%.
A path of the routed top (``egr2_desc[150]`` out of ``u_slice2``) showed why:

============================================  ==============  ==============
strip of ``egr2_desc[150]``                   SS (ps)         FF (ps)
============================================  ==============  ==============
four hold buffers (BUFx3 and BUFx4, SLVT)     75.6            37.1
port buffer (BUFx4, SLVT)                     36.1            17.7
hold slack at the top port, view-level                        +39.9
============================================  ==============  ==============

The route stage's hold repair had found 1,363 endpoints short, by up to 17.2 ps at ``egr1_desc[103]``, with estimated wires and a 10 ps margin, and put in 5,232 hold buffers.
Once routed and with the clock lead set, every egress output held 31 to 40 ps above its target at FF, so three of the four buffers were no longer needed, and each cost about 19 ps at SS.
The egress inputs carried one hold buffer each, with 14 to 32 ps of hold at FF.

The trim (commit ``fa8f1d7``)
-----------------------------

The ECO stage now takes the repair's hold buffers (``hold*``) off the strips that end at the egress ports and at the slices' egress request pins, one a round from each strip, nearest the endpoint first, while the endpoint's hold slack at FF, less the buffer's own early delay and 2 ps for the wire, stays at or above 8 ps (``eco_trim_*`` in flow/settings_top.tcl).
``remove_buffers`` refuses a buffer between a block pin and a port, so the stage moves each buffer's loads onto its input net by hand, lifting the port buffer's ``dont_touch`` for that alone.
On the routed top of commit ``14442fc``'s flow it took out 2,970 of them in four rounds.

===========================================  =============  ==============
build                                        ``14442fc``    ``fa8f1d7``
===========================================  =============  ==============
top, flow's own setup at SS (ps)             +0.83          +16.46
top, flow's own hold at FF (ps)              +12.13         +10.14
flat, setup at SS (ps)                       +0.76          +16.46
flat, hold at FF (ps)                        +12.78         +10.25
egress inputs, worst share outside           77.1%          74.5%
egress outputs, worst share outside          80.8%          76.5%
band inputs, worst share outside             58.1%          58.1%
band outputs, worst share outside            48.2%          48.2%
scan inputs in shift, worst share outside    49.9%          49.9%
scan outputs, worst share outside            43.9%          43.9%
===========================================  =============  ==============

The slice is the same in both builds (DEF SHA-256 ``2ddb9d5c902c...``).
A clean build of commit ``fa8f1d7`` gave the same top DEF (``83ce0538bb0b...``) as the trial that first ran the trim.

The second set (commit ``8b3c968``)
-----------------------------------

The second set (``constraints/mcr_slice_budget_second.tcl``) takes each group's largest share outside the slice on the trimmed build, over the four instances, SS and FF, and adds a margin.
The plan's section Slice budgets gives the table with each instance and corner.

================  =========  ========  =========  ===============
group             first      measured  second     margin
================  =========  ========  =========  ===============
egress inputs     75%        74.5%     75%        0.5% (4 ps)
egress outputs    75%        76.5%     77%        0.5% (5 ps)
band inputs       40%        58.1%     60%        1.9% (17 ps)
band outputs      40%        48.2%     50%        1.8% (16 ps)
scan inputs       40%        49.9%     55% shift  5.1% (510 ps)
scan outputs      40%        43.9%     46%        2.1% (19 ps)
hold allowance    -20 ps     -12.2 ps  -20 ps     7.8 ps
================  =========  ========  =========  ===============

The top's egress ports have 65%, so the strip and the slice share 35%: 10% and 25% on the inputs, 12% and 23% on the outputs.
The band inputs were first set at 40% for a top register beside the slice, but the job map and descriptors come from the table's registers in the middle of the band, up to 280 um from a slice pin, and the top's path to ``u_slice0/job_map[16]`` took 451 ps through four LVT buffers.

In ``func`` the scan inputs reach no flop, and keep 40%: the RTL joins ``scan_in`` to ``scan_out`` by a wire until the chains are stitched, and with the band's 60% and 50% that wire took 110% of the cycle in synthesis, which missed the clock by 150 ps and relaxed the whole netlist.

Synthesis keeps the first set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the second set, synthesis made a netlist of 39,145 cells (39,548 with the first), and the slice's global route then overflowed: 24% of the die over what detailed routing can fill, 286% near (253.1, 27.4) um beside the queue macros, and 1,216 nets across a cut where the router counted 649 tracks (GRT-1285, GRT-0116).
The same layout stages with the first set's netlist and the second set's constraints routed and closed at +4.95 ps setup and +4.91 ps hold in the ECO stage.
Since the slice's ports are registered at its pins, the second set moves only wires and buffers between pins and registers, which the layout stages build, so synthesis reads the first set (``constraints/synth_mcr_slice.sdc``) and every later stage, sign-off and flat timing the second.
The synthesized netlist is the same file as before the rebudget.

Rehardened levels
~~~~~~~~~~~~~~~~~

The slice's own check against the second set, on its routed database at SS:

=================================  ============
ports                              worst slack
=================================  ============
egress request inputs (75%)        +5.05 ps
egress outputs (77%)               +8.90 ps
job inputs (60%)                   +11.52 ps
register-port inputs (60%)         +6.01 ps
``rst_n`` (60%)                    +41.12 ps
``job_credit`` (50%)               +242.99 ps
register-port outputs (50%)        +90.05 ps
``scan_out`` (46%)                 +78.19 ps
=================================  ============

=========================================  =================  =================
build                                      ``fa8f1d7``        ``8b3c968``
=========================================  =================  =================
slice, flow's own setup / hold (ps)        +0.5 / +5.3        +4.95 / +4.91
top, flow's own setup / hold (ps)          +16.46 / +10.14    +11.87 / +10.43
flat, setup at SS / hold at FF (ps)        +16.46 / +10.25    +11.72 / +10.45
slice insertion at SS / FF (ps)            262.2 / 164.3      248.0 / 156.1
slices' registers against the top's, SS    -12.9 to -9.3      -6.4 to +2.8
slices' registers against the top's, FF    -0.5 to +1.5       +7.0 to +10.8
=========================================  =================  =================

Flat timing against the second set (``make flat-timing``) finds every band and scan port within its budget, and these over:

================  ==================================================================  =================
group             ports over, worst                                                   pending
================  ==================================================================  =================
egress inputs     17 to 19 a slice, ``u_slice3/egr_req_port[15]`` 76.6% (-14.5 ps)    ``flat_budget``
egress outputs    2 of ``u_slice2``, 77.1% (-1.1 ps)                                  ``flat_budget``
================  ==================================================================  =================

Against the first set the same build fails in 17 places (``FLAT_BUDGET=constraints/mcr_slice_budget_first.tcl`` with a pending list without ``flat_budget``: egress outputs up to 77.1%, band inputs 58.2%, ``job_credit`` 46.6%, ``scan_out[3]`` 44.1%, and ``scan_in`` 50.6% in shift), which is the check seen failing on the first budgets.

Why the egress inputs stay over
-------------------------------

The east slices' registers run 6.2 to 6.4 ps early at SS and 7.0 to 7.1 ps late at FF against the top's, and the west slices' 2.4 to 2.8 ps late and 10.2 to 10.8 ps late.
An input pays the early offset in setup at SS and the late one in hold at FF.
The earliest change at a slice's egress input at FF already stands 19.9 ps before the slice's mean clock (``u_slice2/egr_req_port[0]``), 0.1 ps inside the 20 ps allowance, so the strip's remaining hold buffer (31 ps at SS on ``egr3_req_port[15]``) cannot go, and the slice has 5 ps of its own to give.
Both offsets come from the clock structure (class 1): 5% of variation on about 550 ps of clock path that the two levels do not share, and a swing of about 13 ps between SS and FF, since the slices' branch at the top and the slice's own tree hold more wire than the top's cell-built pads.

Attempts that did not close it
------------------------------

1. Trim at 12 ps with a fixed 13 ps step: 2,579 buffers out; egress inputs 75.8% at one port and egress outputs 76.5%, hold at FF down to 9.2 ps in flat timing. The landed trim measures each buffer's own delay instead.
2. A repair target of 72% on the egress output ports in the ECO stage, read only by the repair, with the trim run before it: egress outputs 76.3%, but the repair's hold step padded 276 endpoints for variation, and the egress inputs went back to 77.1%, with the top's setup at +12.1 ps. Taken out.
3. The slices' clock branch hung on the end of the register tree's trunk (``clkbuf_4_0_0_clk`` at 262, 126 um), with the registers behind a tap buffer of their own, so that both levels share the trunk: the tree builder's branch from there took about 296 ps to the slice pins, against 290 ps from the clock port, and the registers were padded to 663 ps at SS against 562 ps; the path that the levels do not share stayed at about 553 ps. Taken out.
4. A branch to the four slice pins laid out by hand in place of the tree builder's (an H from a root beside the clock port, a north and a south leg along the band's logic rows at y = 250 and 90 um, clear of the macro row, then west and east to the pins' columns and on to each pin, BUFx16f every 60 um, 33 buffers), tried at the clock tree stage of the rehardened top. The four slices came within 1.4 ps of each other, but the pins' mean arrival at SS was 398 ps against the builder's 362 ps, and the slices' registers still ran 9 to 10 ps early at SS and 6 to 7 ps late at FF, the same swing of 16 ps between corners. With a buffer every 30 um (63 buffers) the pins came at 559 ps and the legs drifted 17 ps apart after legalization. Taken out: a cell every few tens of microns costs as much as the wire it replaces, and the swing stays.
5. The egress output budget at 77.5%: the rehardened slice ended at +1.0 ps setup and +2.0 ps hold, the top at -1.5 ps, and flat timing at -1.77 ps setup with ``scan_out`` over. Taken out; the set stays at 77%.

Whole sign-off runs of the rehardened build
-------------------------------------------

Both levels of commit ``8b3c968``'s flow had whole runs of the sign-off command (version 1.6d), the slice first, each with ``--record``, which rewrote runs/signoff.csv:

==============================  ====================  ====================
figure                          ``mcr_slice``         ``mcr_top``
==============================  ====================  ====================
verdict                         SIGNOFF PASS          SIGNOFF OPEN (``ir``)
checks passed                   28                    28
setup at SS (ps)                +2.4                  +17.1
hold at FF (ps)                 +2.8                  +4.8
power at TT (mW)                84.5                  527.0
IR drop, sign-off check         0.58%                 5.78% / 6.29%, pending
routed cells (without taps)     47,454                26,723
cell area (um2)                 6,380                 3,650
run time                        27 minutes            89 minutes
==============================  ====================  ====================

From the slice's run::

   SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the top's run::

   OPEN  ir           0 of 2 items passed, 1314 s
           fail drop/VDD: 5.7846 % (at most 2), 40.5 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
           fail drop/VSS: 6.2864 % (at most 2), 44 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``make ir-top`` on the same build and the top's power run reads 1.728% on VDD and 1.892% on VSS, and 2.304% and 2.433% with the slice's own drop, against 2% and 3%.
CI's rehearsal from a clean clone of commit ``cf31ba9`` passed its 15 steps in 18 minutes and rebuilt both DEFs of the build exactly (slice ``2510c7bac145...``, top ``9145cb365ebf...``), with the clock check at most 70.5 ps of slew and the routed SLVT shares at 23.5% (slice) and 24.5% (top).

The layout picture runs/img/slice_final.png is of this build; runs/img/top_final.png was of it until commit ``516e64b``, which put in the top of commit ``1ff4363``'s flow (runs/clock_tree_shared.rst).

The IR check tried again
------------------------

The sign-off command (version 1.6d) ran its IR check again on the build of commit ``14442fc``'s flow and read 5.7734% on VDD and 6.2744% on VSS, as before.
Its current file shows where the slices' current enters: at one point on each of the slice's M6 supply pins, at the slice's middle, from which 9 to 13 mA a pin run 2 to 3 um to the nearest V6 (for example 12.6 mA from (168.585, 7.743) to (170.568, 7.743) on ``u_slice2``).
The worst real grid node away from those points reads about 0.688 V (1.7%), as the project's own check finds.

A whole top run on the trimmed build (stopped before its end) passed the IR check at 0.79%, but only because the slice's own run no longer matched the slice's constraints, which the second set had changed, and the top run counted each slice with Liberty's power alone (its power note says so, and the total fell from 526 to 189 mW).
That pass is not a fix, and the row stays.
