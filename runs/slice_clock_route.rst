Clock tree and first route of the slice
=======================================

We took the six-lane slice (banks at the ends, RTL and floorplan at ``0ac7f09``) through the new clock-tree and routing stages.
The tree meets its skew and slew aims and taps the queue macros early as planned, but the detailed route does not close.
About 2,700 router markers are left, almost all in one column at the middle of the slice, and the egress request inputs miss both setup and hold by up to 18 ps.

Clock tree
----------

The register tree is built with SLVT buffers, clock wires estimated on M5 and a skew bound of 20 ps.
The queue macros' clock pins are taken off the clock first and get a branch of their own from the clock pin, and the register tree is then delayed behind its root until the branch leads it by 100 ps at SS.
The tree builder reports a latency of 241.0 to 257.6 ps for the register tree, with 16.7 ps of skew, at most 50.7 ps of slew at a register and 18,580 um of wire.
The macro branch reaches 143.1 to 145.8 ps, with 2.7 ps of skew, 32.3 ps of slew and 575 um of wire.
The padding stage reports::

   clock pad registers: 2 buffers, mean arrival 287.5 ps at SS against 283.9

===============================  ================  ================
figure                           after the tree    after routing
===============================  ================  ================
register arrival, SS (mean)      287.4 ps          278.1 ps
register spread, SS              17.6 ps           34.8 ps
register arrival, FF (mean)      178.1 ps          171.9 ps
register spread, FF              17.1 ps           29.1 ps
macro lead at SS                 105.4 to 107.9    108.9 to 111.1
macro lead at FF                 57.6 to 60.3      61.3 to 63.8
clock cells                      594               594
===============================  ================  ================

The lead at FF is the 40 to 60 ps that the plan asks for.
The insertion is nearly twice the plan's 150 ps.
The tree alone reaches 241 to 258 ps, since the 56 clock gates put a gate and a second tree in front of most registers, and the padding adds 30 ps so that the macro branch, which crosses half the slice to reach the banks at each end, can lead by 100 ps.
The first tree aimed at 70 ps of slew and left three buffers behind the clock gates at 81 to 89 ps after routing, over the SDC's 80 ps, so the aim is now 60 ps, which added 200 clock buffers and 33 ps of insertion.

Routing
-------

The global route finds no gcell edge short of tracks, but warns that 20% of the die asks for more than the detailed router can fill, up to 142% near (183.5, 6.8) um.

The detailed router stops by itself when its count falls too slowly.
Filled after routing, the first run also stopped at DPL-0050, since each threshold voltage needs its own fillers.
The flow now fills every row before the detailed route and calls the router a second time, for at most 900 s, where the first call leaves markers.

==================================================  ==============  ===============  ========  ========
run                                                 first call      second call      WNS ps    hold ps
==================================================  ==============  ===============  ========  ========
fill after routing, clock slew aim 70 ps            5,578           not run          not run   not run
fill before routing, slew aim 70 ps                 2,802           1,812            +9.7      -13.9
fill before routing, slew aim 60 ps, final          4,019           2,739            -17.6     -17.6
==================================================  ==============  ===============  ========  ========

Timing is after extraction, with SS and FF loaded together, and hold is the worse of the two corners.
The router's count moves by about a thousand markers between rounds and between runs, and the second call ends on whatever its last round left.

The markers stand in a column about 25 um wide at the middle of the slice, the whole height of the die, and along the pin edge of one east macro.
Of the final run's 2,739 markers, 2,442 lie between x = 160 and 200 um and 294 on the pin edge of ``g_bank[6]``'s macro.
Most are end-of-line rules on M2 and M4 (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``), then shorts and spacing on M4.

.. image:: img/slice_route_markers.png

The middle column is where every lane's traffic to the banks at the two ends crosses, above the band-side pins and the clock pin.
A trial global placement at a density of 0.63 in place of 0.68 changed little at global route (21% of the die over, 135% at worst and 5,717 tracks over 115%, against 20%, 142% and 9,440), so we did not route it.
The middle column holds 4,938 cells between x = 160 and 185 um against 3,551 between 120 and 145 um, at about the same cell area, so its pins are denser.
Two trials on the final tree did not help:

* A site of padding on each side of the 11,331 cells between x = 150 and 200 um, legalised before the global route, moved no cell more than 1.4 um and left 6,751 and then 5,186 markers, against 4,019 and 2,739.
* Global-route adjustments of 0.7 on M2 and 0.5 on M3, in place of 0.5 and 0.4, raised the tracks over 115% from 9,440 to 11,540 with the same 20% of the die over, so we stopped it before the detailed route.

The macro of ``g_bank[6]`` stands 24.408 um from its west neighbour, where the other east banks stand 24.354 um apart, and every marker of that edge is an M4 spacing or short between its pins and the supply nets.

Timing
------

The egress request inputs (``egr_req_valid``, ``egr_req_port``) miss both ways on the same endpoints, the request registers of the banks.
Their window is 75% of the cycle for setup and 20 ps early for hold, and the hold buffers that FF needs take the setup slack at SS.
Hold repair reports that its buffers on 32 endpoints take setup slack, and that setup repair did not win that slack back.

================  ==========  ==========  ============  ======  ========  ==========  ===========
state             WNS (ps)    TNS (ps)    hold (ps)     DRC     cells     hold bufs   utilization
================  ==========  ==========  ============  ======  ========  ==========  ===========
placed            +36.9       0           -29.6 ideal   --      42,574    --          60.6%
clock tree        +2.2        0           -14.6         --      --        1,570       --
routed            -17.6       -148.0      -17.6         2,739   46,198    2,553       65%
================  ==========  ==========  ============  ======  ========  ==========  ===========

Cells leave out the 42,700 fillers and decaps and the 2,404 taps.

The sign-off command's slack, electrical and routing checks on the final DEF (5 min 40 s at four jobs) agree.
Electrical passes.
Setup misses at SS by 20.0 ps on 15 endpoints and hold at FF by 12.4 ps on 32, all on the egress request inputs.
Routing fails 31 of its 34 items, which are 30 rules over M2 to M6 and V2 to V5 (1,167 ``Lef58EolKeepOut`` markers on M2 the largest) and 304 shorts.

The setup path shows where the window goes.
The reference register arrives at 296.8 ps (late) and the capturing request register at 257.0 ps (early), so 40 ps of the egress budget go to derates and skew on a 280 ps tree, and five hold buffers add 159 ps at SS for the 66 ps that hold needs at FF.
The RVT buffers that hold repair picks are 2.6 times slower at SS than at FF.

Not run
-------

IR, power, DRC and LVS on the GDS have not run.
The GDS is streamed (the fake register files stay empty cells), but not checked.
The second detailed route, the density trial and the padding trial were each run once, so the spread between runs is known only from the runs above.
