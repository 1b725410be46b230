First IR drop at both levels
============================

We ran the sign-off command's power and IR checks alone (``--only power,ir -j 4``) on both routed levels, with the slice fed over its M6 supply pins and the top fed from the plan's bump array.
The layouts are the routed slice and top of commit ``3c9a7eb``'s flow (final DEFs with SHA-256 ``a340d1f8ef17...`` and ``5dc88b2688ff...``), and the top's ``[power]`` table is that of commit ``0e7fca4``.

The slice drops 0.54% of its 1.0% share.
The top's own run stopped before measuring power, because the netlist that the sign-off command writes from the top's DEF does not build.
On a copy of that DEF with the offending names changed, the top drops 24.5% on VDD and 33.7% on VSS, most of it where each slice's current enters the top's grid at a single point.

Bump model
----------

``scripts/bumps.py`` puts each rail's bumps on the crossings of that rail's M8 and M9 straps, VDD at 31.08 + 50k um and VSS at 6.08 + 50k um in both directions, and keeps every bump whose 16 um pad lies inside the die.
Each bump is fed at points 2 um apart along the M9 strap under its pad, nine points where the strap crosses the whole pad and five where the strap ends under it.

====  =====  ===========  ===========
rail  bumps  array        feed points
====  =====  ===========  ===========
VDD   91     13 x 7       715
VSS   78     13 x 6       650
====  =====  ===========  ===========

VDD gets a seventh row at y = 331.08 um, whose pads end 2 um inside the die.
VSS loses its column and row at 6.08 um, and VDD its column at 681.08 um, whose pads would cross the die's edge.
The nearest VSS column to the band's west end is therefore at 56.08 um, and the nearest VDD column to its east end at 631.08 um.

Power
-----

Both levels run the bench's ``workload`` test at 0.909 ns, at the typical corner, with every pin annotated.

=====  ==========  ===========  ===========  =============================
level  power (mW)  macros (mW)  macro share  macros counted
=====  ==========  ===========  ===========  =============================
slice  84.3        72.4         86%          8 queue macros at 9.05 mW
top    525.8       514.6        98%          4 slices at 84.3 mW, 16 table
                                             macros at 11.1 mW
=====  ==========  ===========  ===========  =============================

The sign-off command adds ``macro_mw`` to the power that the macro's Liberty gives, so a queue macro counts 6.05 + 3.0 mW and a table macro 3.1 + 8.0 mW.
The plan takes 3 mW and 8 mW as each macro's power for IR analysis, so the slice's macros count three times the plan's figure and the table macros 1.4 times.
Both numbers stand in the specification's limits files, and both levels' figures rest on typical-only macro views, so every figure here is an estimate.

The top takes a hardened block's power from the block's own run only where that run read the block's GDS, which a power and IR run does not, and the slice's timing views state no power.
Without a figure the slices would count nothing, so the top's configuration gives them the slice run's 84.3 mW each (``macro_mw.mcr_slice``), and the run notes::

   note: the power of mcr_slice, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

IR drop
-------

``scripts/ir_sum.py`` adds the two levels' drops for each rail.
The top's figures come from the renamed copy described below.

====  ================  ==================  ==================  =====
rail  slice             top                 sum                 limit
====  ================  ==================  ==================  =====
VDD   0.539%, 3.78 mV   24.534%, 172 mV     25.07%, 175.8 mV    3.0%
VSS   0.490%, 3.43 mV   33.737%, 236 mV     34.23%, 239.4 mV    3.0%
====  ================  ==================  ==================  =====

The slice's worst cell is a leaf buffer of the queue macros' clock, and the slice is fed over its 8 M6 straps for each rail::

   drop/VDD: 0.53943 % (at most 1), 3.78 mV at clkbuf_leaf_7_clk_fakeregfile_128x64 (85.158, 38.07)
   drop/VSS: 0.48971 % (at most 1), 3.43 mV at clkbuf_leaf_7_clk_fakeregfile_128x64 (85.158, 37.8)

At the top the solver puts each slice's whole current, 120 mA, into the grid at the slice's centre line (x = 168.6 and 513.5 um), where single M6 segments of the slice's pins carry up to 13 mA::

   fail drop/VDD: 24.534 % (at most 2), 172 mV at u_slice3 (513.513, 26.643)
   fail drop/VSS: 33.737 % (at most 2), 236 mV at u_slice2 (168.585, 27.027)

The top's other loads see far less, from the solver's voltage files:

=================================================  ===============  ===============
load                                               VDD              VSS
=================================================  ===============  ===============
slices (the point where their current enters)      166 to 172 mV    152 to 236 mV
top cells beside a slice's centre, worst           73.9 mV          80.1 mV
top cells, mean                                    7.6 mV (1.1%)    9.7 mV (1.4%)
table macros                                       9.2 to 19.3 mV   9.6 to 20.1 mV
=================================================  ===============  ===============

The worst table macros stand at the ends of the band (x = 663 um on VDD, 19 um on VSS), beyond the last bump column of their rail.
Their 19.3 and 20.1 mV are over the top's 2.0% (14 mV) on their own, though part of that comes from the slices' currents in the same mesh.
Of the top's 31,071 other cells, 735 drop more than 14 mV on VDD and 2,862 on VSS.

The top's failed run
--------------------

The top's own run stopped in both checks::

   ERROR power        0 of 1 items passed, 73 s
           error run: the bench does not build: %Error: .../activity/flat.sv:26452:16: Wire inputs its own output, creating circular logic (wire x=x)

For each of the 1,312 buffered egress outputs, the routed DEF keeps the port's name on the net inside the port buffer, and puts the port on a new net::

   - egr2_desc[59] ( u_slice2 egr_desc[59] ) ( hold16685 A ) + USE SIGNAL
   - egr2_desc[59]_buffered ( PIN egr2_desc[59] ) ( egress_buffer_egr2_desc[59] Y ) + USE SIGNAL

The netlist that the sign-off command writes from this DEF gives the inner net the port's name, which joins it to the port and closes a loop through the hold buffers and the port buffer.
The flow's own netlist calls the inner net ``net_egr2_desc_59_`` and is not affected.
The same netlist feeds the sign-off command's gate-level simulation of the top, which we did not run.

On a copy of the DEF with those 1,312 nets renamed (``net_egr2_desc_59_``), the workload ran and power stopped at the parasitics::

   error run: the parasitics do not fit the layout (instance egress_buffer_egr0_desc\[0\]:Y not found)

The 1,440 port buffers and their ``_buffered`` nets carry bare brackets in their names, which the extracted parasitics write escaped and the power session then cannot find.
With those renamed as well (``egress_buffer_egr0_desc_0_``, ``egr0_desc_0__buffered``), both checks ran.
Both copies, and a copy of the top's configuration that names the renamed DEF, stay in the IR build folder and are not committed.
The names must be mended where the flow buffers the ports before the top's own run can measure power and IR.

Run times
---------

The wall times include any wait for the machine's sign-off lock, and the checks' own times are those that the command reports.

========================================  ===========  ===============  ==============================
run                                       wall time    power, IR (s)    result
========================================  ===========  ===============  ==============================
slice                                     7 min 32 s   383, 450         both pass their items, 0.54%
top                                       1 min 16 s   73, 73           stopped, bench does not build
top copy, port nets renamed               10 min 13 s  149, 149         stopped, parasitics do not fit
top copy, port nets and buffers renamed   16 min 7 s   171, 964         power passes, IR fails
========================================  ===========  ===============  ==============================

The slice's first run also failed its ``pending/*`` items, since nothing failed any more under the slice's power and IR rows, which have since been taken off the pending list.
``make ir-sum`` then ran both levels again (16 min 48 s in all): the slice passed both checks with the same figures (power 405 s, IR 470 s), the top stopped as before, and the target failed on the top's missing rails.

The split
---------

The slice uses 0.54% of its 1.0% share while counting three times the plan's queue-macro power, so its share has room.
The top's figure rests on the slices' point loads and on the plan's macro estimates, and cannot decide the split, so 1.0% and 2.0% stand for now.
Before the split is set, the top needs its own run to measure power and IR on mended names, and a figure with each slice's current spread over its pins.
The table macros at the band's ends show that the bump array alone leaves the top little of its 2.0%.

Not run
-------

* The top's power and IR on its own DEF, which cannot build its workload.
* The sign-off command's whole runs, and its gate-level simulation of the top.
* The fast and slow corners; both checks ran at the typical corner only.
* Current density, which the sign-off command leaves to the project's own check (ASAP7 states no limit).
* Dynamic drop, and any check that the bumps or pads match a package.
