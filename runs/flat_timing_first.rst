First flat timing of both levels
================================

We timed the routed top with the routed slice's own netlist and wires in each of its four instances, so that the slice ports are timed through the real top paths instead of through the slice's port budgets and the top's view of the slice.
This is the result before rebudget.
All figures come from ``make flat-timing`` (``mk/flat.mk``, scripts of commit ``5a80f0a``) on the routed databases and netlists of layout commit ``8f504fc``.
The four extractions and four sessions take 24 to 30 s in all, two at a time with four threads each, and a session needs 1.4 GB, so the target runs in CI after the routed flow.

How it is timed
---------------

Each level's ``final.odb`` is extracted with the kit's rule file, which holds one model, so the SS and FF files of a level are the same extraction.
Each session loads the cell libraries of one corner and the typical views of both macros, links the top's ``final.v`` with the slice's ``final.v`` under ``u_slice0`` to ``u_slice3``, and reads the top's wires and the slice's wires once for each instance path.
The wires of a net that crosses a slice edge are joined from both files.
The top's constraints of the mode are read with the tree propagated.
Two settings are added: the slice's 10% derate on the queue macro, which the top's constraints do not name, and in the functional mode the top's setup exception on the slices' scan inputs, given through those pins since they are module pins here.

The top's netlist writer renames the 1,312 top nets that run from a slice's egress output to its hold buffers, since each bears the name of a top port.
The extraction takes the netlist's names for them.
Without it the flat session found none of those nets' pins under the names in the top's wire file, and 328 egress output drivers were left with their wires in part.
Every driver with a load now has its wires (19 drivers without a load have none).

The slice's routed database still holds 481 shorts from its unfinished middle column (``runs/slice_signoff_first.rst``).
The extraction keeps the wires as they are, so the slice figures rest on that layout.

The time that a slice port uses outside the slice is counted from the mean clock arrival at that slice's registers, as the slice's budgets are.
A module pin has no timing node, so an input is read at the slice cells it drives and an output at the loads outside that its slice driver reaches, less the net's delay to them.
The short wire between a port and its cell is therefore counted as outside.
For inputs, the earliest arrival gives the hold side, which the slice's constraints allow to come 20 ps before that mean.

Whole design
------------

====================  ==============  ===============  ===============  ===============
figure                func SS         func FF          shift SS         shift FF
====================  ==============  ===============  ===============  ===============
setup WNS (ps)        -42.66          +105.06          +3,139.19        +3,286.91
setup TNS (ps)        -3,718.41       0                0                0
setup endpoints       132             0                0                0
hold WNS (ps)         +26.15          -7.98            +26.15           -7.98
hold TNS (ps)         0               -102.67          0                -102.67
hold endpoints        0               37               0                37
====================  ==============  ===============  ===============  ===============

At SS, 128 of the 132 setup misses run from the top into a slice, 32 into each, and the worst of them starts at an egress request port (``egr0_req_port[19]`` into ``u_slice0/g_bank[6].u_bank.request_port[1]``).
The other four are one path inside each slice at -1.1 ps.
All 37 hold misses at FF run from the top into a slice, 15 or 16 into slices 1 and 3 and 3 into slices 0 and 2, the worst from ``egr1_req_port[23]``.

Each level's routed gate (``make gate-routed-top``, ``gate-routed-slice``) on the same databases gives the top alone -41.90 ps of setup on 128 endpoints at SS and -5.30 ps of hold on 20 at FF, and the slice alone -15.33 ps on 11 and -16.31 ps on 32.
Flat timing thus reads the top's setup within 1 ps and its hold 2.7 ps worse, while the slice's own misses come from its port budgets, which flat timing replaces by the real paths.

Worst slack in ps by slice, in the functional mode:

=========  ==============  ==============  ==============  ==============  ==============  ==============
instance   inside, SS      inside, FF      in, SS          in, FF          out, SS         out, FF
           setup           hold            setup           hold            setup           hold
=========  ==============  ==============  ==============  ==============  ==============  ==============
u_slice0   -1.1            +3.1            -42.7           -3.9            +20.2           +33.0
u_slice1   -1.1            +3.1            -41.9           -8.0            +21.4           +36.8
u_slice2   -1.1            +3.1            -42.6           -3.9            +21.9           +33.0
u_slice3   -1.1            +3.1            -42.1           -8.0            +21.8           +37.0
=========  ==============  ==============  ==============  ==============  ==============  ==============

The worst crossing path into every slice starts at an egress request port, which passes one buffer at the top.
Paths through the queue and table macros rest on their typical views, so the inside figures and the whole-design slack are estimates.

Clock offsets
-------------

================================  ================  ================
figure                            SS                FF
================================  ================  ================
top registers (4,243), mean       598.8 ps          364.8 ps
top registers, range              586.5 to 610.3    357.0 to 369.9
slice clock pins                  296.1 to 297.0    204.4 to 208.9
slice tree from its root inputs   257.9             163.8
slice registers (6,249), mean     554.0 to 554.9    368.2 to 372.7
slice registers against the top   -44.8 to -43.8    +3.5 to +7.9
================================  ================  ================

The slices' registers see the clock 44 ps before the top's at SS, where the top's own clock report estimates 24.5 to 25.5 ps, and 3.5 to 7.9 ps after them at FF, where it estimates 10.5 to 15.0.
The gap is the slice insertion that the top's tree aims at.
The top leads each slice pin by the insertion of the slice's own clock report (278.1 ps at SS, 171.9 at FF), which is timed with the slice constraints' driving cell on ``clk`` and so carries that cell's delay.
Driven by the top's tree, the slice's tree takes 257.9 ps and 163.8 ps.
A one-off session of the slice alone with the same wires and its port drivers off, as its timing views are written, gave 252.4 ps and 161.2 ps from the clock port, against 278.0 and 171.9 with them, which puts the driving cell's share at 25.6 ps at SS and 10.7 ps at FF.
The early slice clock at SS is what costs the egress request inputs their setup.
At FF, slices 1 and 3 see the clock 4.4 ps later than slices 0 and 2, and they take 31 of the 37 hold misses.

Slice ports against the budget
------------------------------

The shares are of the 909 ps period.
Setup is at SS and hold at FF, both in the functional mode, and each cell gives the worst port of the group, its share of the period used outside the slice and its margin.
The hold column gives the earliest arrival against the slice mean and its margin to the -20 ps allowance.

=========  ==============  ======  ====================================  ============================  ===============================
instance   group           timed   setup at SS (budget share)            setup at FF                   hold at FF
=========  ==============  ======  ====================================  ============================  ===============================
u_slice0   egress inputs   32      ``egr_req_valid[3]`` 81.9%, -62.8     70.9%, +37.5                  ``egr_req_valid[4]`` -13.3, +6.7
u_slice0   egress outputs  328     ``egr_desc[32]`` 84.9%, -90.3         79.2%, -38.5                  --
u_slice0   band inputs     108     ``job_map[1]`` 57.9%, -163.1          29.2%, +98.3                  ``reg_addr[6]`` +48.4, +68.4
u_slice0   band outputs    34      ``reg_rdata[12]`` 49.0%, -82.2        33.4%, +59.6                  --
u_slice0   scan            0       --                                    --                            ``scan_in[7]`` +60.2, +80.2
u_slice1   egress inputs   32      ``egr_req_valid[3]`` 81.8%, -61.9     70.4%, +41.9                  ``egr_req_valid[4]`` -17.8, +2.2
u_slice1   egress outputs  328     ``egr_desc[48]`` 85.1%, -91.6         80.4%, -48.8                  --
u_slice1   band inputs     108     ``job_map[26]`` 55.7%, -142.8         29.1%, +99.5                  ``reg_addr[6]`` +39.5, +59.5
u_slice1   band outputs    34      ``reg_rdata[20]`` 54.4%, -131.3       38.2%, +16.3                  --
u_slice1   scan            0       --                                    --                            ``scan_in[2]`` +223.8, +243.8
u_slice2   egress inputs   32      ``egr_req_valid[3]`` 81.9%, -62.8     70.9%, +37.5                  ``egr_req_valid[4]`` -13.3, +6.7
u_slice2   egress outputs  328     ``egr_desc[32]`` 84.9%, -90.2         79.2%, -38.5                  --
u_slice2   band inputs     108     ``job_map[4]`` 53.1%, -119.5          28.4%, +105.0                 ``reg_addr[6]`` +44.5, +64.5
u_slice2   band outputs    34      ``reg_rdata[9]`` 52.4%, -112.7        36.0%, +36.5                  --
u_slice2   scan            0       --                                    --                            ``scan_in[3]`` +275.1, +295.1
u_slice3   egress inputs   32      ``egr_req_valid[3]`` 81.8%, -61.9     70.4%, +41.9                  ``egr_req_valid[4]`` -17.7, +2.3
u_slice3   egress outputs  328     ``egr_desc[37]`` 85.0%, -90.8         80.3%, -48.4                  --
u_slice3   band inputs     108     ``job_map[33]`` 55.7%, -142.5         27.9%, +109.9                 ``job_desc[22]`` +49.5, +69.5
u_slice3   band outputs    34      ``reg_rdata[9]`` 49.0%, -81.9         36.0%, +36.0                  --
u_slice3   scan            0       --                                    --                            ``scan_in[2]`` +200.5, +220.5
=========  ==============  ======  ====================================  ============================  ===============================

The budgets are 75% for the egress edge and 40% for the band, scan included.
Over budget at SS are all 32 egress inputs of every slice, 324 to 326 of the 328 egress outputs, 65 to 88 of the band inputs and 14 to 23 of the 34 band outputs.
The 32 ``reg_wdata`` inputs drive nothing in the slice and are left out, and in the functional mode the scan inputs and outputs have no setup check and ``scan_en`` is held by case analysis.
No input of any slice comes earlier than the -20 ps allowance.

The egress outputs stay over their budget at FF as well.
Their outside path ends at the top's egress ports, whose budget is 65% of the period from the top's registers, and it adds the top's hold buffers, its port buffer and the slices' early clock.
The band figures depend strongly on the place of each slice, and slice 1 has the slowest band outputs.

In the shift mode at 10 ns the band groups keep 3.4 ns or more and the egress groups 0.8 ns or more, since the top's egress ports carry 65% of that period too.
The scan outputs of ``u_slice3`` end the chains at the top's scan outputs and use 50.6% of the period against 40%, which is the top's 45% output budget on those ports rather than a slow path.

Checks of the run
-----------------

The summary script (``scripts/flat_budget.py``) read all four session reports and all four extraction reports and found no fault::

   extraction slice SS: 46919 nets, 0 renamed, 481 layout faults kept
   extraction top SS: 37745 nets, 1312 renamed, 0 layout faults kept
   flat timing: 4 of 4 reports read, 0 fault(s)

Each functional session reports one constraint warning, for the top's exception on the slices' scan inputs, which matches no pin in the linked hierarchy and is replaced there as described above.
The top's port budgets take their reference register while the slices' clock roots are held off, so that they count from the top's registers as they do at the top alone (the register chosen sits at 598.3 ps against the mean of 598.8 at SS).

Not run
-------

* The TT corner, and crosstalk, since coupling is counted to ground.
* A comparison of hold inside the slice flat and alone with the same wires.
* Any sign-off check on the flat design.
