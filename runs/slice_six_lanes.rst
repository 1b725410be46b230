Six-lane slice and where its banks stand
========================================

With ``LANES`` set to 6 (RTL at ``37943c6``) we placed the slice again, and then the top on its views.
Both levels meet timing after placement, but the global route after placement says the slice will not route with a queue bank in every eighth of its width.
We tried the banks closed up at the two ends of the slice instead, which routes in the estimate and keeps the utilization.

The six-lane slice
------------------

The cells now set the height: 42.12 um for 61.1% utilization, with 6.5 um of rows under the macro column.
Setup meets by 24.0 ps and the early sign-off check passes, but the router's estimate is poor.
It finds that 24% of the die asks for more than detailed routing can fill, up to 401% near (206.3, 27.4) um, with 24,542 tracks over 115% and 7,039 gcell edges short of free tracks.

The overflow is horizontal, over the macros.
A macro blocks M1 to M4 over 33.6 um of the 42 um, so a wire can cross it only on M6 or in the rows beneath it.
The lanes, job FIFO and crossbar hold about three quarters of the cells and sit in the middle, in the 66 um between the two inner macros, and they spill over those macros into the next eighths.
About 1,480 nets cross the inner east macro and 1,300 the next one, against some 400 tracks of M6 over a macro.

.. image:: img/slice_six_lanes.png

Banks at the ends
-----------------

With ``bank_logic_width`` at 12 um, each bank takes its macro, its halos and 12 um of rows for its staging, queue state and read pipeline, and the four banks of each half close up at that end of the slice.
The west four stay mirrored, so every bank's logic faces the middle, and the middle keeps 138 um for the lanes, job FIFO and crossbar.
Each lane's 45 egress pins stand over its bank's 12 um, at a pitch of 0.24 um.

========================================  ===========  =======  ===========  ============  ===========================
slice floorplan (six lanes)               utilization  WNS ps   die over     worst gcell   gcell edges short of tracks
========================================  ===========  =======  ===========  ============  ===========================
a bank in every eighth                    61.1%        +24.0    24%          401%          7,039
a bank in every eighth, 13 um under       47.3%        +18.0    15%          240%          4,694
banks at the ends, 12 um of logic each    60.6%        +44.1    19%          141%          0
========================================  ===========  =======  ===========  ============  ===========================

The nets that cross each macro, west to east, fall from 0, 343, 532, 637, 1,483, 1,295, 482, 0 to 0, 122, 273, 378, 628, 275, 160, 0.
With the banks at the ends the router's outlook is that such a die closes or stays open by the technology, with 0 gcell edges short of tracks, where a taller slice with 13 um under the macros still fell short.
Timing improves as well, since the middle's logic no longer stretches across macros.

.. image:: img/slice_banks_at_ends.png

The top on each slice
---------------------

The top, with the scan links taken out of functional setup by the constraints, meets on the views of either slice.

========================================  ========  ========  ===========================  =====================
slice under the top                       WNS ps    hold ps   top global route             slew misses at the top
========================================  ========  ========  ===========================  =====================
a bank in every eighth                    +42.3     +22.8     248 edges over, free tracks  2
banks at the ends                         +51.3     +22.7     646 edges over, free tracks  0
========================================  ========  ========  ===========================  =====================

The top places 24,383 cells with the first slice and 23,898 with the second, and its egress port buffers follow the slice pins to either place.

Decision
--------

The flow keeps a bank in every eighth as its default, which the floorplan rules check in CI expects (each bank's macro and egress pins in its own eighth of the core).
The plan asks only that each bank stand under its lane's pins with its logic beside its pin edge, which the banks at the ends keep too.
We propose to set ``bank_logic_width`` to 12 um and to let the rules check take each bank's pins over its own logic instead of an eighth, since only that floorplan gives the router a chance at 62%.

Not run
-------

No detailed route has been tried on either floorplan, so the router's outlook is an estimate from the global route after placement, with a quarter of each layer's tracks kept back.
No clock tree, hold repair or IR analysis has run.
