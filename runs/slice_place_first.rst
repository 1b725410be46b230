First placement of the slice
============================

We took the whole ``mcr_slice`` (LANES = 5, RTL at ``f89d556``) through the layout flow up to detailed placement with timing repair: ``make place-slice``.
The run used the functional constraints of the slice with the first port budgets, the SS libraries of all three threshold voltages, ideal clocks, 5% OCV and 27 ps of setup uncertainty.
Hold is shown as it stands before any clock tree or hold repair.

Floorplan
---------

The slice is 335 um wide, half the die less one 10 um channel.
The height comes from the synthesized cell area, the flops grown to their scan twins and a growth factor for taps and repair buffers, over 62% utilization of the core less the macros and their 2 um halos.
At five lanes that gives a core of 37.0 um, less than the 33.6 um macro with its halo and eight rows beneath it, so the macro column sets the height: 39.96 um in all.

The eight queue macros stand along the egress (north) edge, one at the east end of each 41.6 um lane section, pins facing west to that bank's logic.
Each macro is matched to its lane by tracing its read data to the ``egr_desc`` outputs it reaches, not by its name.
The 45 egress pins of lane b sit over the logic west of macro b, and the band-side pins sit in the middle of the south edge with ``clk`` at the centre.

Results
-------

==========================  ==========
figure                      value
==========================  ==========
outline (um)                335.00 x 39.96
synthesized cells           35,141
placed cells (no taps)      37,601
taps and end caps           2,729
scan flops                  6,008
clock gates                 54
SLVT share of cells         20.4%
cell and tap area (um2)     5,401
utilization of the rows     59.3%
global placement overflow   0.10
setup WNS / TNS (ps)        +47.3 / 0
hold WNS (ps), no repair    -27.3
==========================  ==========

All eight chains hold 751 flops and run from ``scan_in[k]`` to ``scan_out[k]``, which we traced through the repair buffers after placement.
``scan_en`` reaches its 6,062 loads through a buffer tree that ``repair_design -case_ports`` builds, since the functional constraints hold it by case analysis.
The slice's worst path at the first full netlist (RTL at ``1ea2231``) was a non-empty flag into its output port, met by 22.9 ps.

.. image:: img/slice_place.png

Placement density is shown in place of the cells, which are smaller than a pixel at this scale.

Issues met on the way
---------------------

* The first floorplan put the last macro 0.04 um past the core's east edge (``MPL-0034 Cannot place g_bank[7]...outside of the core``), because the rows stop at a whole site. Macro positions now count from the core box that the floorplan returns, snapped down to the site grid, and the macro's y is a multiple of the M4 pitch so that its pins fall on tracks.
* The growth factor was first a guess of 1.12. The placed runs at 4, 5 and 6 lanes measured 1.05 to 1.08 of the scan netlist's area, and 1.07 brought the six-lane slice from 57.2% to 62.3% utilization (see the lane trials below this record in the table of runs).
* The rail just below each macro lost its vias up (``PDN-0257 Rails beside macro ... have no via up over two pitches of the straps``), since the macro grid's halo equalled the rows' halo. The macro grid's halo is now half the rows' halo, and the warnings are gone.

Not run
-------

The early sign-off check (``signoff run --early``) was not run, because no sign-off configuration of the slice is in the checkout yet, so the tap rule and the constraints were not judged by it.
No clock tree, hold repair, routing or IR analysis has run, and the queue macros' timing rests on their typical view, so every macro path is an estimate.
At five lanes utilization stays under the 62% target, because the macro column sets the height.
