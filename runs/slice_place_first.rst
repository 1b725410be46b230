First placement of the slice
============================

We took the whole ``mcr_slice`` (LANES = 5, RTL at ``0bf6c84``) through the layout flow up to detailed placement with timing repair: ``make place-slice``.
The run used the functional constraints of the slice with the first port budgets, the SS libraries of all three threshold voltages, ideal clocks, 5% OCV and 27 ps of setup uncertainty.
Hold is shown as it stands before any clock tree or hold repair.

Floorplan
---------

The slice is 335 um wide, half the die less one 10 um channel.
The height comes from the synthesized cell area, the flops grown to their scan twins and a growth factor of 1.07 for taps and repair buffers, over 62% utilization of the core less the macros and their 2 um halos.
At five lanes that gives a core of 37.0 um, less than a 33.6 um queue macro with its halo and eight rows beneath it, so the macro column sets the height: 39.96 um in all.

The eight queue macros stand along the egress (north) edge, one at the outer end of each 41.6 um lane section, with their pins facing the middle of the slice (the west four mirrored).
Each macro is matched to its lane by tracing its read data to the ``egr_desc`` outputs it reaches, not by its name.
The 45 egress pins of lane b sit over its bank's logic, and the egress registers of each lane are held to a 2.16 um strip under its pins.
The band-side pins sit in the middle of the south edge with ``clk`` at the centre.

Results
-------

==========================  ==============
figure                      value
==========================  ==============
outline (um)                335.00 x 39.96
synthesized cells           35,141
placed cells (no taps)      37,711
taps and end caps           2,464
scan flops                  6,008
clock gates                 54
SLVT share of cells         18.7%
cell and tap area (um2)     5,393
utilization of the rows     58.7%
global placement overflow   0.10
setup WNS / TNS (ps)        +42.8 / 0
hold WNS (ps), no repair    -26.7
==========================  ==============

All eight chains hold 751 flops and run from ``scan_in[k]`` to ``scan_out[k]``, which we traced through the repair buffers after placement.
``scan_en`` reaches its loads through a buffer tree that design repair builds on request, since the functional constraints hold it by case analysis.
The early sign-off check passes on the placed DEF (lock, placement taps, exceptions, constrained, sdc).

.. image:: img/slice_place.png

Placement density is shown in place of the cells, which are smaller than a pixel at this scale.

Congestion
----------

A global route after placement (M2 to M6, the platform's 0.25 adjustment) says the slice will not route as it stands.
It finds that 16% of the die asks for more than detailed routing can fill, up to 454% near (131.1, 27.4) um, with 17,911 tracks over 115% and 3,393 gcell edges short of free tracks.

The overflow is horizontal and lies over the macros, at every height.
A macro blocks M1 to M4 over the full 33.6 um of its column, so a wire that crosses it horizontally has M6 alone, and the slice is only 6 um taller than the column.
We counted the nets whose pins lie on both sides of each macro: about 330 to 530 for most, and 1,419 for the macro nearest the middle, where the lanes, job FIFO and crossbar spill over it.
Before the west macros were mirrored, the bank logic spread over both sides of its own macro and 1,000 to 1,200 nets crossed the two western macros.

=============================================  ======  ===========  ==============  ============
floorplan                                      height  utilization  die over cap.   worst gcell
=============================================  ======  ===========  ==============  ============
macros all R0, 2.16 um below the column        39.96   59.5%        16%             310%
west macros mirrored, 2.16 um below            39.96   58.7%        16%             454%
all R0, 8.64 um below                          46.44   48.2%        14%             285%
all R0, 15.12 um below                         52.92   40.2%        11%             154%
west macros mirrored, 15.12 um below           52.92   40.0%        10%             153%
=============================================  ======  ===========  ==============  ============

The rows with all macros in R0 come from runs that still held the band-side registers in a strip as well.
Only a channel of about 15 um under the macro column brings the router's outlook to "close or stay open" (38 gcell edges short of tracks), and that halves the utilization target at this cell count.
The plan's 67,000 cells would have given such a channel at 62%. At five or six lanes the slice is too small for its macro column, and we leave the target as it is until the lane count is set.
The flow keeps the target (``band_channel`` of 2.16 um in the slice settings) and reports the congestion at every placement.

Issues met on the way
---------------------

* The first floorplan put the last macro 0.04 um past the core's east edge (``MPL-0034 Cannot place g_bank[7]...outside of the core``), because the rows stop at a whole site. Macro positions now count from the core box that the floorplan returns, snapped to the site grid, and the macro's y is a multiple of the M4 pitch so that its pins fall on tracks.
* The rail just below each macro lost its vias up (``PDN-0257 Rails beside macro ... have no via up over two pitches of the straps``), since the macro grid's halo equalled the rows' halo. The macro grid's halo is now half the rows' halo, and the warnings are gone.
* The growth factor was first a guess of 1.12. Placed runs at 4, 5 and 6 lanes measured 1.05 to 1.08 of the scan netlist's area, and 1.07 brought the six-lane slice from 57.2% to 62.3% utilization.
* Regions in the placer are closed to all other cells, so a strip for the band-side registers took 12% of the rows from the lanes, and regions for whole banks left no rows for the rest (``GPL-0303 Region top-level has no free row area``). Only the egress strips stay, at 2.16 um.

Not run
-------

No clock tree, hold repair, detailed routing or IR analysis has run, and the queue macros' timing rests on their typical view, so every macro path is an estimate.
At five lanes utilization stays under the 62% target, because the macro column sets the height.
