Own IR check of the top
=======================

The sign-off command's IR check puts each slice's whole current, about 120 mA, into the top's grid at a single node at the slice's centre, and reads 24.6% on VDD and 33.8% on VSS against the top's 2.0%.
That figure is the tool's (its pending row starts with ``tool:``), so we wrote ``make ir-top`` (``scripts/ir_top.py``, commit ``5f5d378``) to stand in for it.
It solves the routed top's supply grid for each rail with every load where it draws its current, and fails when the top drops more than 2.0%, or when the top's and the slice's worst drops add to more than 3.0%.

Model
-----

* The grid is the top DEF's special wiring and vias. Each M1 followpin and the M2 followpin tied over it by the long V1 array are solved as one rail, and a stacked via is a chain of its cuts.
* Sheet resistance is the platform's resistance per micron at each layer's minimum width (M1 1.268, M5 0.463, M7 0.401 ohm a square). The platform gives M8 and M9 none, so they take the extraction rules' 0.338 and 0.356 ohm a square. Vias are 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8.
* The feed points are those of ``scripts/bumps.py`` on the layout's own M9 straps, the same as the ``[power]`` sources, held at the supply.
* Each cell draws its power from the top's sign-off power run at 0.7 V, on its rail at its centre. Each table macro draws its Liberty power and the limits file's 8 mW, spread evenly along its M4 pins.
* Each slice draws the power of its own whole run, spread over its M6 pins as placed in the top, at the 832 VDD and 768 VSS points where the slice's own IR run fed it, in proportion to the current that run found at each.

The solve is conjugate gradients on about 400,000 nodes a rail, and it is checked by the current that the feed points deliver, which must equal the current drawn.
A rail takes about half a minute on four threads.
The check also fails when the power run and the layout do not hold the same instances, when a cell sits on no rail, or when a block's current lands off its pins.

Inputs
------

The layout is the DEF that the top's whole sign-off run read, from commit ``b01678e``'s flow (SHA-256 ``5f07761861c9...``), with that run's ``power/instances.tsv``.
The slices count with their whole run on commit ``c0bd958``'s flow: 84.34 mW each, and an own drop of 0.525% on VDD and 0.504% on VSS.
The top has since been rebuilt, and on the new DEF the check stops, as it should, until the top has a power run of its own::

   error: 95690 instances of the power run are not in the layout, first FILLER_0_10814
   error: 6093 instances of the layout have no power, first _20001_

Figures
-------

The run reads 751.2 mA on each rail (525.8 mW: slices 337.3, table macros 177.5, cells 11.0)::

   VDD: worst 122.23 mV (17.462%) at u_slice3 (679.592, 13.143)
   VDD: fakeram7_256x256 12.24 to 23.35 mV, worst u_table.u_group3.u_bank3.u_ram (679.744, 162.768)
   VSS: worst 123.41 mV (17.630%) at u_slice3 (679.404, 18.927)
   VSS: fakeram7_256x256 12.10 to 27.82 mV, worst u_table.u_group0.u_bank0.u_ram (2.370, 172.368)
   ir top: FAIL

=========================  ====================  ====================
figure                     VDD                   VSS
=========================  ====================  ====================
worst, at a slice's pins   122.2 mV (17.46%)     123.4 mV (17.63%)
slices' worst, by slice    66.1 to 122.2 mV      110.4 to 123.4 mV
worst table macro          23.3 mV, east end     27.8 mV, west end
other table macros         12.2 to 14.3 mV       12.1 to 15.1 mV
worst cell                 108.4 mV (hold20932)  113.0 mV (hold17824)
cells over 2% (14 mV)      3,405 of 29,208       3,948 of 29,208
mean cell drop             12.9 mV               17.2 mV
with the slice's own drop  17.99% of 3.0%        18.13% of 3.0%
=========================  ====================  ====================

Spreading the slices' current takes the worst from 172 and 236 mV to 122 and 123 mV, but the top still fails by far.
The drop is at the slices themselves and in the rows between them and the die's edges, which hold all but 229 (VDD) and 264 (VSS) of the cells over 2%.
Above a slice the top has only its M7 straps, 0.544 um wide every 10.8 um, and one M8 strap a rail every 50 um, and the slices' pins run out to 49 um beyond the last bump column of a rail.
Over slice 3, on VDD, the M8 strap reaches 77 mV and the M7 straps 115 mV.

The band's ends
---------------

Our solve agrees that the table macros at the band's ends are over 2.0%: 23.3 mV at the east end on VDD and 27.8 mV at the west end on VSS, since the last bump column of each rail stands 49 um short of its end.
We ran the pdn stage again in a build folder of our own, on a copy of the top's tap database, and solved its grid with the cells and power of the same run.
The grid as built came out identical to the DEF's.
The trial adds three M8 straps of the same rail after each M8 strap, 6.25 um apart and ground first, so that the lowest power strap and with it the bump lattice stay where they are.
The change is proposed outside the flow and is not committed.

===============================  =============  ==============
figure (VDD / VSS)               grid as built  four M8 straps
===============================  =============  ==============
table macro, west end (mV)       14.3 / 27.8    7.5 / 13.4
table macro, east end (mV)       23.3 / 13.2    12.6 / 7.2
band cells over 14 mV            229 / 264      0 / 0
worst band cell (mV)             17.2 / 24.7    10.6 / 11.8
worst at the slices (mV)         122.2 / 123.4  103.1 / 88.4
cells over 2%                    3,405 / 3,948  1,906 / 3,506
feed points                      715 / 650      767 / 702
===============================  =============  ==============

M8 carries no signal at the top, so routing is not touched, but the change gives each rail more M9 under its edge pads and so more feed points: the ``[power]`` sources must be written anew from ``scripts/bumps.py`` once it is built.
Trials that also halved the M7 strap pitch took the slices to 67 and 65 mV, still 9.6% and 9.2%, so the slices need more than a denser mesh above them.

Cross-check
-----------

OpenROAD's own solver ran on the same DEF, resistances and feed points with the slices' power set to zero, the only case in which both place every current alike.
It read 18.4 mV on VDD and 19.6 mV on VSS where we read 21.8 and 21.0 mV, and a mean cell drop 1.3 mV lower on VDD.
Its SPICE netlist carries, beside each 1.6 um M9 strap's own chain of nodes, a second chain of full-width resistors along the edge of the via arrays (at x = 631.707 um for the strap at 631.08 um), so that stretch of strap is counted twice, which accounts for at least part of the gap.

Not checked
-----------

* Typical corner and static drop only, with no package or bump resistance.
* The table macros rest on their typical-only views and the plan's 8 mW, and the slices on one workload.
* The sum adds the worst of each level, and the slice's grid is not solved again with the top's voltages at its pins.
* M8 and M9 take the extraction rules' resistance, 16% and 11% under the 0.401 ohm a square that the sign-off command uses.
* The short M3 fill pieces of the stacked vias are left out.
* Current density, which ASAP7 states no limit for.
* The four-strap grid was not routed, nor checked by the sign-off command's DRC.

Dense top grid
--------------

The check on the top as built from commit ``881d177``'s flow, with a power run of its own, still read 122.3 mV on VDD and 123.4 mV on VSS.
We split the worst drop by layer with a second solve (a unit current at the worst node, whose edge currents weigh each resistor's share).
At slice 3's east corner on VDD, M7 took 49 mV, the slices' M6 pins 38 mV and M8 28 mV, and on VSS M7 57, M6 25, M9 25 and M8 13 mV.
The 1.6 um M8 and M9 straps every 50 um carry each bump's 20 mA to a single strap a rail, and the M7 straps then spread it over the slice's 42 um.
VSS had no bump row over the lower slices at all, because the row at y = 6.08 um does not fit on the die.

M8 and M9 carry no signals at the top, so both are now filled about as far as the kit allows:

* Straps of 1.77 um with 1.008 um gaps, under the 2.0 um maximum width of M8 and M9 and the 1.805 um width above which a via needs two cuts, at the 1.0 um spacing of wide wires.
* M9 runs nine pairs in 50 um, so a strap of the bump's own net lies under the centre of every pad of both rails.
* M8 runs two VSS straps for each VDD strap, because VSS's outer bump columns stand 40 um from the die's ends and M8 spreads along x.
* The lowest VDD straps stand at x = 16.08 um (M9) and y = 8.08 um (M8), so the lattice of ``scripts/bumps.py`` places 14 by 7 VDD and 13 by 7 VSS bumps, at the same 50 um pitch, 25 um offset and 16 um pads.
* M7 straps run at the core pitch (5.4 um a rail). At twice that pitch the slices' M6 pins end up to 7.8 um beyond their last via, where the queue banks draw most, and the check read 19.4 and 22.7 mV.

The routed top of commit ``ae2af7f`` (build ``irgrid2``), with its own power run, reads::

   VDD: worst 12.09 mV (1.727%) at u_slice0 (5.704, 327.937)
   VDD: top 1.727% and mcr_slice 0.525% (3.67 mV) add to 2.251% of 3%  pass
   VSS: worst 13.25 mV (1.893%) at u_slice2 (4.424, 13.527)
   VSS: top 1.893% and mcr_slice 0.504% (3.53 mV) add to 2.397% of 3%  pass
   ir top: PASS

============================  ========================  ====================
figure (VDD / VSS)            ``881d177``               ``ae2af7f``
============================  ========================  ====================
worst at the slices (mV)      122.3 / 123.4             12.1 / 13.3
slices' worst, by slice (mV)  66.1-122.3 / 110.4-123.4  7.8-12.1 / 10.6-13.3
table macro, west end (mV)    14.3 / 27.8               2.1 / 2.9
table macro, east end (mV)    23.3 / 13.2               1.6 / 2.8
worst cell (mV)               108.3 / 113.1             8.6 / 9.8
cells over 2%                 3,912 / 4,561             0 / 0
mean cell drop (mV)           13.3 / 18.4               1.7 / 1.5
with the slice's own drop     17.99% / 18.14%           2.25% / 2.40%
bumps                         91 / 78                   98 / 91
feed points                   715 / 650                 2,419 / 2,418
============================  ========================  ====================

Of the 13.3 mV at the VSS worst point, M8 takes 5.9, M9 3.4, the slices' M6 pins 2.0 and M7 1.5 mV.

The detailed route left no marker, and after repair the global route had the same few edges over their adjusted capacity as before (47 edges by 48 tracks, against 48 by 49), all with free tracks.
The M7 straps now cover 20% of M7 against 10%, which takes 15% of its routing resources, and signals still use 2.7% of what is left.
At the ECO stage setup at SS moved from +0.06 to +0.11 ps, and hold at FF from +3.87 to +1.03 ps (``egr2_req_port[14]`` into ``u_slice2``).
The ``[power]`` sources of ``signoff/mcr_top.toml`` were written anew from ``scripts/bumps.py`` on this DEF.

The seventh row of each rail puts the lowest VDD pads 0.08 um from the die's lower edge and the highest VSS pads on its upper edge.
With 2 um kept clear, VSS keeps only six rows and the check reads 23.4 mV (3.34%) on VSS.

Not checked here:

* The sign-off command's DRC, LVS and IR check on this layout, and whether the package allows pads at the die's edge.
* The new via arrays on V7 and V8 against the deck's via rules, beyond what the router checks.

On the build of commit ``14442fc``'s flow
-----------------------------------------

The top of commit ``14442fc``'s flow (build ``e10``, the dense grid with the ECO stage's SLVT strips) has the same power wiring, and was checked with the power of its own whole sign-off run and the slice's whole run of the same build::

   VDD: worst 12.09 mV (1.727%) at u_slice0 (5.704, 327.937)
   VDD: top 1.727% and mcr_slice 0.533% (3.73 mV) add to 2.260% of 3%  pass
   VSS: worst 13.26 mV (1.894%) at u_slice2 (4.424, 13.527)
   VSS: top 1.894% and mcr_slice 0.506% (3.54 mV) add to 2.400% of 3%  pass
   ir top: PASS

No cell of the 30,385 drops more than 2%, and the table macros drop 1.6 to 2.9 mV.
