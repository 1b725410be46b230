Rothesay-MCR integration notes
==============================

Design
------

Rothesay-MCR is the multicast replicator of the switch, built in ASAP7 for 909 ps at the slow corner.
The top level ``mcr_top`` holds the group table and the band logic, and places four hardened copies of one slice partition, ``mcr_slice`` (``u_slice0`` to ``u_slice3``).
Chip integration sees only ``mcr_top``.
The slice abstract matters to whoever builds or times the top, and these notes cover both.

The block has one clock, ``clk``, one synchronous reset, ``rst_n``, and no asynchronous input.
Every port is registered at the edge, with three exceptions at the top: the egress pass-throughs, which have one buffer and no register, ``rsp_ready`` into the response load enable, and ``rst_n`` into the ``job_ready`` register.

Views
-----

===================  ==========================================================================
view                 use
===================  ==========================================================================
slice LEF            abstract of ``mcr_slice`` for the top's floorplan and routing
slice Liberty        timing view of ``mcr_slice``, one file per corner
slice GDS            merged into the top's GDS
top GDS and netlist  the block for chip integration
constraints          ``constraints/``, one SDC per level and mode, described below
===================  ==========================================================================

The slice's timing views are written from ``constraints/mcr_slice_func.sdc`` with the Tcl variable ``port_drivers`` set to 0, one corner in each session.
Without that variable the clock port's driving cell would be counted into every arc of the view, and with several corners loaded the fast view would take the slow clock-to-output.
At the top the slice is a macro with these views, and the top's SDCs apply to it unchanged.
Paths inside the slice are not in its view, so the flat run across both levels remains the final check of the boundary.

Clock and modes
---------------

=========  ===========  ================================  =================
mode       ``clk``      ``scan_en``                       SDC files
=========  ===========  ================================  =================
``func``   909 ps       held at 0 by case analysis        ``*_func.sdc``
``shift``  10,000 ps    held at 1 by case analysis        ``*_shift.sdc``
=========  ===========  ================================  =================

Both modes have 27 ps of setup and 8 ps of hold uncertainty, and derates of 5% early and late on every cell and net.
The two macros have only a typical view, so their cell delays are derated 10% each way instead (``fakeregfile_128x64`` in the slice, ``fakeram7_256x256`` at the top).
Every figure that rests on them is an estimate.
Setup is timed at SS (0.63 V, 100 C) and hold at FF.
The corners are chosen by the flow and the sign-off configuration, not by the SDC.

The clock tree is held to 80 ps of slew at every corner.
Sign-off allows 60 ps at clock pins at the typical corner, and slews at SS run about 1.5 times those at TT, so a tree that meets 80 ps at SS passes there.
Because the SDC sets this limit, the project measures it on the final layout at every pin of the tree.

Port sides
----------

=================  ===========  ================================================================
level              edge         ports
=================  ===========  ================================================================
``mcr_top``        west         ``clk``, ``rst_n``, ``job_*``, ``rsp_*``, ``scan_*``
``mcr_top``        east         ``cnt_*``
``mcr_top``        north        ``egr0_*``, ``egr1_*``
``mcr_top``        south        ``egr2_*``, ``egr3_*``
``mcr_slice``      egress edge  ``egr_*``, facing the die edge
``mcr_slice``      band edge    ``clk``, ``rst_n``, ``job_*``, ``reg_*``, ``scan_*``
=================  ===========  ================================================================

The slice pin order is the same for the R0 and MX instances, and the mirror is done by placement.

Constraint set
--------------

=====================================  ============================================================
file                                   contents
=====================================  ============================================================
``mcr_slice_func.sdc``                 slice clock, derates and mode for ``func``
``mcr_slice_shift.sdc``                slice clock, derates and mode for ``shift``
``mcr_slice_ports.tcl``                slice drivers, loads and port delays, for both modes
``mcr_slice_budget_first.tcl``         the slice's first budget set
``mcr_top_func.sdc``                   top clock, derates and mode for ``func``
``mcr_top_shift.sdc``                  top clock, derates and mode for ``shift``
``mcr_top_ports.tcl``                  top drivers, loads and port delays, for both modes
=====================================  ============================================================

An SDC sources its neighbours from its own folder, so it must be read where it stands and not from a copy.
The port files also source ``/opt/signoff/sdc.tcl``, the sign-off command's procedures for port delays, and synthesis must be allowed to read that folder.
All times are in ps and all loads in fF.

Port delays count from the mean clock arrival at the level's own registers.
Before the clock tree that is the clock's ideal edge.
After the tree the flow sets ``clock_tree_built`` to 1 and reads the SDC again, and the delays then count from the register whose arrival lies nearest the mean at every corner (a ``-reference_pin``).
The same files serve both readings, and the clocks are propagated in the second.

Three Tcl variables change how the files read.

=====================  =======  ================================================================
variable               default  effect when set
=====================  =======  ================================================================
``clock_tree_built``   unset    1 after the tree: propagated clocks, delays from a reference pin
``port_drivers``       unset    0 leaves out the slice's driving cells, for its timing views
``scan_en_free``       unset    1 drops the ``func`` case analysis, for the flow's hold repair
=====================  =======  ================================================================

With ``scan_en`` held at 0 the scan inputs of the flops are not timed in ``func``, so the flow would repair no hold on the chains.
The flow therefore may read the ``func`` file with ``scan_en_free`` set, which times data and scan inputs together at 909 ps.
Sign-off always reads both modes with their case analysis.

Top budgets
-----------

The specification fixes the budgets of the job, response, count and egress ports.
Reset and scan come from the same neighbour as the job stream on the west edge, and we give them its budget.

=========================================================  ========  ============  =============  ==========
ports                                                      edge      input delay   output delay   at 909 ps
=========================================================  ========  ============  =============  ==========
``job_valid``, ``job_sop``, ``job_data``, ``rsp_ready``    west      45%                          409 ps
``job_ready``, ``rsp_valid``, ``rsp_data``                 west                    45%            409 ps
``rst_n``, ``scan_en``, ``scan_in``                        west      45%                          409 ps
``scan_out``                                               west                    45%            409 ps
``cnt_valid``, ``cnt_count``, ``cnt_desc``                 east                    40%            364 ps
``egrS_req_valid``, ``egrS_req_port``                      N, S      65%                          591 ps
``egrS_desc_valid``, ``egrS_desc``, ``egrS_nonempty``      N, S                    65%            591 ps
=========================================================  ========  ============  =============  ==========

These are the ``-max`` delays.
Every ``-min`` delay at the top is 0.
In ``shift`` the same fractions apply to the 10 ns period.

Slice budgets
-------------

The slice budgets belong to the project.
The first set is kept in ``mcr_slice_budget_first.tcl``.

================================================================  ==========  ============  =============  ==========
ports                                                             edge        input delay   output delay   at 909 ps
================================================================  ==========  ============  =============  ==========
``egr_req_valid``, ``egr_req_port``                               egress      75%                          682 ps
``egr_desc_valid``, ``egr_desc``, ``egr_nonempty``                egress                    75%            682 ps
``rst_n``, ``job_valid``, ``job_map``, ``job_desc``, ``reg_*``    band        40%                          364 ps
``scan_en``, ``scan_in``                                          band        40%                          364 ps
``job_credit``, ``reg_rvalid``, ``reg_rdata``, ``scan_out``       band                      40%            364 ps
================================================================  ==========  ============  =============  ==========

Every slice input has a ``-min`` delay of -20 ps, the hold allowance described below, and every output a ``-min`` of 0.
In ``shift`` the same fractions apply to the 10 ns period, which gives the scan ports 4 ns each way.

Egress edge
~~~~~~~~~~~

An egress signal crosses the top's strip between the top pin and the slice pin, through one port buffer.
The top pin has 65%, so the strip gets the difference between the slice's budget and 65%.

================================================  ===============  ===============
share of the 909 ps period                        slice at 70%     slice at 75%
================================================  ===============  ===============
outside the top (65%)                             591 ps           591 ps
strip (port buffer, 10 um of wire, clock offset)  45 ps            91 ps
slice, less 27 ps of uncertainty                  246 ps           200 ps
slice needs about                                 140 ps           140 ps
================================================  ===============  ===============

A port buffer at SS with 5% OCV nearly fills 45 ps, which would leave nothing for the wire and the clock offset.
The slice needs about 140 ps for its register's clock to output (or setup), its wire to the pin and the uncertainty.
At 75% both sides have room, and the strip's 91 ps also covers the offset residue between the slice's registers and the top's mean arrival.

Band edge
~~~~~~~~~

A band-side path runs from a top register beside the slice, across a channel of at most 10 um, to a register at the slice pin, or back.
Both ends are a register and a short wire, so the split matters little at first.
At 40% the top has 364 ps for its clock to output, the channel and the clock offset, and the slice keeps 518 ps after uncertainty.
The slice gets the larger share because its band-side inputs fan out to the job FIFO and the register port behind the pins, while the top drives each pin from a register placed beside the slice.

Clock offset and hold allowance
-------------------------------

``clk`` enters at the west edge and a balanced tree along the band feeds the table banks, the band's registers and the four slice clock pins.
The slice's own tree is short, about 150 ps at SS, and the top reaches each slice pin early by that insertion delay, so that the slice's registers and the top's see the clock together.
The offset is built from cells, not wire, so that it follows the slice's cells from SS to FF.

About 40 ps of the slice's tree is wire, which does not speed up at FF.
At FF the slice's insertion is therefore about 102 ps against an offset of 84 ps (cells at 0.56 of their SS delay), and the slice's registers capture about 18 ps after the top's.
We round this to 20 ps and carry it as the ``-min`` delay of -20 ps on every slice input.
The slice must then hold against data that changes 20 ps before its own mean clock edge.
The top's clock to output (about 36 ps at FF) is not counted, and stays as margin at the boundary until the flat run measures the real offset.

The same allowance is applied to the egress inputs, because their data also comes from the top's side of the clock offset and passes only one buffer there.
Slice outputs need none, since a late slice clock moves their data away from the top's hold edge.

Drivers and loads
-----------------

Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``.
The loads stand for what each output drives in place.

================================  ========  ==========================================================
outputs                           load      stands for
================================  ========  ==========================================================
every ``mcr_top`` output          10 fF     the neighbour's input and about 50 um of wire
slice band-side outputs           4 fF      a top register beside the slice and the channel wire
slice egress outputs              3 fF      a top port buffer and up to 10 um of strip wire
================================  ========  ==========================================================

Reset
-----

``rst_n`` is active low and sampled on ``clk``.
It is registered once at the west edge, and each slice's ``rst_n`` pin is driven by a top register beside the slice, which the slice registers once more.
The reset is timed as data in both modes, with the budgets above and its hold check, and no exception names it.
It must stay low for at least the number of cycles that the interface specification gives under Minimum length.

Scan
----

Each level has eight chains.
Top chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of slices 0, 1, 2 and 3, in that order, and then through the top's own segment to ``scan_out[k]``.
Slice 0's ``scan_in`` thus keeps the net that the RTL gives it, because the sign-off command compares a hardened block's inputs and takes only ports as rewired by scan.
The chains are stitched by location after a first placement, and the clock gates take ``scan_en`` on their test enable, so every gate is open in ``shift``.
ASAP7's scan flop has only an inverted output, so a chain may invert.

``scan_en`` fans out to every scan flop and clock gate and needs a buffer tree of its own.
In ``shift`` it is a constant, and in ``func`` it is held at 0, so its budget binds only where the flow leaves it free.

Exceptions
----------

The constraint set has no false path, multicycle path, maximum delay or clock group.

==========================================  ============  ==================================================================
exception                                   mode          reason
==========================================  ============  ==================================================================
``set_case_analysis 0`` on ``scan_en``      ``func``      data inputs of the scan flops selected, clock gates on their enables
``set_case_analysis 1`` on ``scan_en``      ``shift``     scan inputs selected, every clock gate open
==========================================  ============  ==================================================================

Rebudget
--------

After the first hardening we time both levels flat with extracted parasitics, in the four slice contexts at SS and FF.
The second budget set then goes into ``mcr_slice_budget_second.tcl``, with the same names, and ``mcr_slice_ports.tcl`` sources it in place of the first.
The first set stays in the repository.
The top's budgets do not change, and flat timing must show every slice port within the second set in all four instances with this one constraint set.

Status
------

The early sign-off check (constraints with ideal clocks) passes its ``sdc``, ``constrained`` and ``exceptions`` items in both modes on the synthesized netlists of both levels and on the placed slice with its scan chains stitched.
At the top it was run with the slice as a black box, and once with a first slice view written at SS alone.
With that view every path into and out of the slices was constrained, but a slice timed by the same view at every corner counts as typical-only and would need a 10% derate, so the top needs a view of the slice for each corner.
Slack, the port budgets against a built tree and the flat run across both levels have not been run.
