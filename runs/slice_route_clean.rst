Routability-driven placement and a clean route of the slice
===========================================================

The first routed slice left 2,739 router markers, 2,442 of them in a 25 um column at the middle of the slice and 294 along the pin edge of ``g_bank[6]``'s macro (runs/slice_clock_route.rst).
With the slice placed routability-driven and its banks on a common pitch, the detailed route now ends with no marker, in under two minutes.

Cause
-----

The middle column holds the crossbar, which picks one of the twelve slot entries for each bank and bit.
It is built from wide AND-OR cells with six to nine pins each, and the timing-driven placement packed them where their inputs, the lanes' slot entries, meet.
A count of the placed slice by 10 um of width showed it:

==================  ======  ========  ===============================================
columns (x, um)     cells   pins      most common cells
==================  ======  ========  ===============================================
120 to 140          3,754   15,343    INVx1 708, SDFHx1 529, AO32x1 323
160 to 180          4,316   24,994    AO332x1 931, AO32x1 853, AO221x1 538, OR5x1 387
==================  ======  ========  ===============================================

The cell area is about the same, but the middle has 1.6 times the pins, and the router could not reach them all.

The markers on ``g_bank[6]``'s edge were spacing faults between its M4 pins and the wires that reach them.
The east banks stood 24.354, 24.408 and 24.354 um apart, after each position had been rounded to the site on its own, so each macro met the M3 and M5 tracks at a different phase, and only ``g_bank[6]``'s phase failed.

Fix
---

* The slice is placed routability-driven (``place_routability`` in the slice's settings; the top keeps its timing-driven placement, which routes clean).
* The bank pitch is a whole number of 0.432 um, the common multiple of the site and the M3 and M5 pitches, so every macro meets the tracks alike (24.624 um in place of 24.36).

Trials
------

Each trial started from the same netlist and ran to the placement stage's global route, which is the router's estimate after placement.
The two that left no gcell edge short of tracks went on through detailed routing.

========================================  =======================  ===========  ==========  ========  =========
trial                                     estimate after place     short edges  DR markers  WNS (ps)  hold (ps)
========================================  =======================  ===========  ==========  ========  =========
before (first routed slice)               20% over, 142% at worst  0            2,739       -17.6     -17.6
bank pitch alone                          17% over, 134% at worst  0            not routed  --        --
padding of 1 site on the wide cells       20% over, 234% at worst  3,293        not routed  --        --
padding of 2 sites on the wide cells      20% over, 126% at worst  0            0           -55.8     -1.4
routability-driven                        no warning               0            0           +3.2      -21.6
routability-driven and padding of 1 site  21% over, 231% at worst  3,290        not routed  --        --
========================================  =======================  ===========  ==========  ========  =========

"Over" is the share of the die where the router's estimate asks for more than detailed routing can fill, and the router gives no such warning for the routability-driven placement.
Every trial carried the new bank pitch.
Padding pushed the crossbar's cells out towards the banks, and then 1,191 nets had to pass the four west macros, which leave room for 626 tracks.
Routability-driven placement spreads the crossbar in place and keeps it between the lanes.
Padding of 2 sites also routed clean, but its repair traded 56 ps of setup on the egress request inputs for their hold, so we kept the routability-driven placement alone.
Timing in this table is from the route stage's own report, with SS and FF loaded together.

Result
------

The slice of commit ``51256cd``'s flow (also with the 160 ps slew limit on its outputs, which the top's electrical check asked for, and the ECO stage), built at 8 threads from synthesis:

======================  ==============  ===============
figure                  first route     this run
======================  ==============  ===============
cells (placed)          42,574          42,841
utilization (placed)    60.6%           60.9%
SLVT share (placed)     19.9%           17.4%
WNS after placement     +36.9 ps        +33.7 ps
WNS after the tree      +2.2 ps         +0.7 ps
WNS routed, SS          -17.6 ps        +4.7 ps
cells (routed)          46,198          46,635
hold routed, SS and FF  -17.6 ps        -17.8 ps
router markers          2,739           0
detailed route          two calls, the  41 s and 55 s
                        second 900 s
======================  ==============  ===============

The worst hold paths are still the egress request inputs into the banks' request registers, whose window the rebudget has to set.
The router's first call left 11 markers and its second 0.
Three pins still exceeded the cells' 320 ps slew after routing (389 ps at worst, on a slot register's output net).
The new ECO stage mends them with design repair on the routed database: one buffer, two nets rerouted, no marker, and the same slack.

.. image:: img/slice_place_routability.png

The picture is the placement density of this run, with the eight queue macros closed up at the two ends.

Not run
-------

The trials were each run once, at 3 or 6 threads, and the result at 8 threads was the same for the routability-driven one.
The padding trials were not taken further than the table shows.
