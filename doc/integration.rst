Rothesay-MCR integration notes
==============================

Design
------

Rothesay-MCR is the multicast replicator of the switch, built in ASAP7 for 909 ps at the slow corner.
The top level ``mcr_top`` holds the group table and the band logic, and places four hardened copies of one slice partition, ``mcr_slice`` (``u_slice0`` to ``u_slice3``).
Chip integration sees only ``mcr_top``.
The slice abstract matters to whoever builds or times the top, and these notes cover both.

The block has one clock, ``clk``, one synchronous reset, ``rst_n``, and no asynchronous input.
Every port is registered at the edge, with three exceptions at the top: the egress pass-throughs, which have buffers and no register, ``rsp_ready`` into the response load enable, and ``rst_n`` into the ``job_ready`` register.

Unless a figure names another run, the layout figures below are read from the routed levels of the build of commit ``14442fc``'s flow.
Its slice has the same layout as that of commit ``30b1a9f``'s flow.

Views
-----

===================  ==========================================================================
view                 use
===================  ==========================================================================
slice LEF            abstract of ``mcr_slice`` for the top's floorplan and routing
slice Liberty        timing view of ``mcr_slice``, one file each for SS, TT and FF
slice GDS            merged into the top's GDS
top GDS and netlist  the block for chip integration
constraints          ``constraints/``, one SDC per level and mode, described below
===================  ==========================================================================

The slice's timing views are written from ``constraints/mcr_slice_func.sdc`` with the Tcl variable ``port_drivers`` set to 0, one corner in each session.
Without that variable the clock port's driving cell would be counted into every arc of the view, and with several corners loaded the fast view would take the slow clock-to-output.
The same session measures the slice's clock insertion for that corner, which the top's clock tree reads (see `Clock lead`_).
At the top the slice is a macro with these views, and the top's SDCs apply to it unchanged.
Paths inside the slice are not in its view, so the flat run across both levels remains the final check of the boundary.

Outline and pins
----------------

``mcr_top``
~~~~~~~~~~~

The die is 682.16 x 341.08 um (232,671 um2, against the specification's 233,000 um2), with a core margin of 1.08 um.
The band runs east-west from y = 47.52 to 293.56 um and holds the sixteen table macros in one row (y = 128.544 to 212.544 um).
The slices stand above and below it.

==========  ===============  ===========  ==================================================
instance    origin (um)      orientation  place
==========  ===============  ===========  ==================================================
u_slice0    1.104, 293.56    R0           north-west, egress edge 5.4 um below the die edge
u_slice1    346.032, 293.56  R0           north-east
u_slice2    1.104, 5.4       MX           south-west, egress edge 5.4 um above the die edge
u_slice3    346.032, 5.4     MX           south-east
==========  ===============  ===========  ==================================================

The slices of a half are 9.93 um apart.
The 5.4 um strip between each slice's egress edge and the die edge holds the top's egress port buffers (``BUFx4_ASAP7_75t_SL``), one beside each pin.

The top has 1,634 signal pins and no supply pin (see `Power`_).
West and east pins stand at a 0.576 um pitch on M4, centred on the band's centre line.
North and south pins stand on M5, each straight over or under the slice pin that it feeds, in eight lanes of 45 pins at a 0.24 um pitch per slice.
Positions are pin centres.

=====  =====  ===========
edge   layer  signal pins
=====  =====  ===========
west   M4     152
east   M4     42
north  M5     720
south  M5     720
=====  =====  ===========

=====  =====  ===============  ====  =====  ======================
edge   layer  ports            dir   count  position (um)
=====  =====  ===============  ====  =====  ======================
west   M4     ``scan_out``     out   8      y 122.748 to 126.780
west   M4     ``scan_in``      in    8      y 127.356 to 131.388
west   M4     ``scan_en``      in    1      y 131.964
west   M4     ``rsp_data``     out   64     y 132.540 to 168.828
west   M4     ``rsp_ready``    in    1      y 169.404
west   M4     ``rsp_valid``    out   1      y 169.980
west   M4     ``clk``          in    1      y 170.556
west   M4     ``rst_n``        in    1      y 171.132
west   M4     ``job_valid``    in    1      y 171.708
west   M4     ``job_sop``      in    1      y 172.284
west   M4     ``job_ready``    out   1      y 172.860
west   M4     ``job_data``     in    64     y 173.436 to 209.724
east   M4     ``cnt_valid``    out   1      y 158.748
east   M4     ``cnt_count``    out   9      y 159.324 to 163.932
east   M4     ``cnt_desc``     out   32     y 164.508 to 182.364
north  M5     ``egr0_*``       both  360    x 13.260 to 323.628
north  M5     ``egr1_*``       both  360    x 358.188 to 668.556
south  M5     ``egr2_*``       both  360    x 13.260 to 323.628
south  M5     ``egr3_*``       both  360    x 358.188 to 668.556
=====  =====  ===============  ====  =====  ======================

Each ``egrS_*`` group holds ``egrS_req_valid`` (8 inputs), ``egrS_req_port`` (24 inputs), ``egrS_desc_valid`` (8 outputs), ``egrS_desc`` (256 outputs) and ``egrS_nonempty`` (64 outputs).
Lane ``b`` of slice ``S`` has its 45 pins in the order given for the slice below, at the slice's lane position plus the slice's x origin.

``mcr_slice``
~~~~~~~~~~~~~

The slice is 335 x 43.20 um (14,472 um2, against the specification's 14,500 um2).
All its signal pins are on M5, 0.024 x 0.084 um, on the two long edges.
In R0 the egress edge is the north edge and the band edge the south edge, and the MX instances turn both over.
The pin order is the same for every instance, since the mirror is done by placement.

=============  ==========  =====  =========  ==========================================================
edge           y (um, R0)  pins   pitch      ports
=============  ==========  =====  =========  ==========================================================
egress (N)     43.20       360    0.24 um    ``egr_*``, 45 pins per lane above the lane's queue bank
band (S)       0           192    0.288 um   ``clk``, ``rst_n``, ``job_*``, ``reg_*``, ``scan_*``
=============  ==========  =====  =========  ==========================================================

Lane ``b`` runs, west to east, ``egr_req_valid[b]``, ``egr_req_port[3b]`` to ``[3b+2]``, ``egr_desc_valid[b]``, ``egr_desc[32b]`` to ``[32b+31]``, and ``egr_nonempty[b]``, ``[b+8]`` and so on to ``[b+56]``.

====  ===================  ====  ===================
lane  x (um)               lane  x (um)
====  ===================  ====  ===================
0     12.156 to 22.716     4     238.092 to 248.652
1     36.780 to 47.340     5     262.716 to 273.276
2     61.404 to 71.964     6     287.340 to 297.900
3     86.028 to 96.588     7     311.964 to 322.524
====  ===================  ====  ===================

The band-side pins stand in the middle of the south edge, with ``clk`` at the centre.

===============  ====  =====  ====================
port             dir   count  x (um)
===============  ====  =====  ====================
``scan_in``      in    8      142.716 to 144.756
``scan_en``      in    1      145.020
``reg_valid``    in    1      145.308
``reg_write``    in    1      145.596
``reg_addr``     in    8      145.884 to 147.924
``reg_wdata``    in    32     148.188 to 157.140
``reg_rvalid``   out   1      157.404
``reg_rdata``    out   32     157.692 to 166.644
``rst_n``        in    1      166.908
``clk``          in    1      167.484
``job_valid``    in    1      167.772
``job_credit``   out   1      168.060
``job_map``      in    64     168.348 to 186.516
``job_desc``     in    32     186.780 to 195.732
``scan_out``     out   8      195.996 to 198.036
===============  ====  =====  ====================

The supply pins are the slice's M6 straps, described under `Power`_.

Clock and modes
---------------

=========  ===========  ================================  =================
mode       ``clk``      ``scan_en``                       SDC files
=========  ===========  ================================  =================
``func``   909 ps       held at 0 by case analysis        ``*_func.sdc``
``shift``  10,000 ps    held at 1 by case analysis        ``*_shift.sdc``
=========  ===========  ================================  =================

Both modes have 27 ps of setup and 8 ps of hold uncertainty, and derates of 5% early and late on every cell and net.
The two macros have only a typical view, so their cell delays are derated 10% each way instead, and their setup and hold checks grow by 10% (``fakeregfile_128x64`` in the slice, ``fakeram7_256x256`` at the top).
Synthesis and the two placement stages set ``macro_checks_derated`` to 0 and read the checks as the view gives them; every later stage, flat timing and sign-off read them grown.
Setup is timed at SS (0.63 V, 100 C) and hold at FF.
The corners are chosen by the flow and the sign-off configuration, not by the SDC.

The clock tree is held to 80 ps of slew at every corner.
Sign-off allows 60 ps at clock pins at the typical corner, and slews at SS run about 1.5 times those at TT, so a tree that meets 80 ps at SS passes there.
Because the SDC sets this limit, the project measures it on the final layout at every pin of the tree.
On the build of commit ``95a4e24`` (runs/check_derate.rst) ``make clock-check`` reads at most 66.8 ps in the slice and 56.5 ps at the top, both at SS (65.4 and 60.4 ps on the build with the slice's macro lead of 30 ps before it).

Clock lead
----------

``clk`` enters at the west edge on the band's centre line.
The top builds two trees from that pin: one tree for its own registers and the four slice clock pins, and a branch to the sixteen table macros.
Each slice pin must see the clock early by the slice's own insertion delay, so that the slice's registers and the top's see it together.

The clock-tree stage builds the lead as follows.

* The table macros' clock pins are taken off ``clk`` before the register tree is built, and get a branch of their own, padded to lead the registers by 100 ps at SS.
* Each slice clock pin stays on ``clk`` behind three pad buffers (``clock_pad_buffer``, ``BUFx2_ASAP7_75t_SL``, ``block_clock_pads`` in the top's settings), marked dont_touch so that the tree builder and timing repair keep them.
* The tree builder reads the slice's insertion delay from its timing view (the clock tree path of ``mcr_slice_ss.lib``) and counts it, with the pads, into the pin's delay when it balances the tree, so each slice pin leads the top's registers by that much.

Below the port the top's registers and the slices share the tree's upper levels, so a register-to-register path between the levels gets that part's variation back.
The egress ports do not, because their budgets count from a top register as the reference pin.

* Once the tree is built, the stage brings each slice's registers to -24 to -14 ps against the top's at SS (``cts_block_offset``), by the procedure below.

Routing then makes every slice 3 to 22 ps later against the top's registers than the tree's estimates, differently for each slice (runs/check_derate.rst).
The top's ECO stage measures each slice's offset on the extracted routed database, as the pin's arrival plus the slice's insertion from its abstract stage less the top's mean register arrival, and brings it into the window ``eco_block_offset`` (-6 to +3 ps at SS).
Both stages work on the pad nearest the pin first: the pin's driver, or the first pad behind tree buffers that drive only the pin, which the tree builder may put there.
They try every cell of ``block_pad_sizes`` (BUFx2 to BUFx12f, SLVT and RVT) on it, and taking it out with its loads joined to the net before it, and keep what lands nearest the window's middle.
Where that is still outside the window they go on to the pad behind it, and where no pad is left and the slice is early they put in a new one.
A pad's delay does not grow steadily with its size (the x4 and x8 cells are slower than the x3 and x6f), so stepping through the sizes, as the stage did before, could jump the window.
The abstract measures the insertion without a clock driver, 2 to 6 ps shorter than the insertion in place (2.3 ps with the slice's macro lead of 30 ps), so flat timing reads the slices that much later than the stage does.

The window sits between three limits.
A late slice gives its egress inputs setup time at SS and its egress outputs hold time at FF, while an early one gives its egress outputs setup time at SS and keeps its inputs within the 20 ps hold allowance at SS.
The strip trim in the same stage also keeps a hold buffer at a slice input where its removal would leave less than 3 ps beyond the hold allowance of the slice's budget set, at SS or FF (``eco_block_budget``, ``eco_trim_allowance_margin``).

The table gives the lead as built and measured on the build of commit ``95a4e24``, and on the build with the slice's macro lead of 30 ps before it (commit ``94fa404``'s flow).
The slice's insertion comes from its abstract stage, the offsets at the ECO stage from its log, and the flat rows from ``make flat-timing`` with both levels' extracted wires.

====================================================  ==============  ==============  ==============  ==============
figure                                                SS, 95a4e24     FF, 95a4e24     SS, lead 30     FF, lead 30
====================================================  ==============  ==============  ==============  ==============
slice insertion, abstract stage, no port driver       181.5           116.9           179.6           115.5
slice insertion under the top, flat                   183.8           117.7           181.9 to 182.0  116.3
slice clock pin, flat                                 336.5 to 337.4  223.0 to 227.2  333.9 to 338.9  219.4 to 223.1
top registers, mean arrival, flat                     519.2           342.7           516.0           345.7
slice registers late, the clock-tree stage            -17.8 to -14.1                  -21.1 to -19.1
slice registers late, the top's ECO stage, routed     -11.5 to -7.4                   -3.1 to +3.1
the same, after the stage's pads                      -1.8 to -1.2    -3.6 to +0.7    -3.1 to +1.9    -11.5 to -7.7
slice registers late against the top's, flat          +1.0 to +2.0    -2.0 to +2.2    -0.1 to +4.9    -10.0 to -6.3
hold allowance on slice inputs                                        20                              20
====================================================  ==============  ==============  ==============  ==============

A negative figure means that the slices' registers see the clock first.
The ECO stage takes the abstract stage's figure, the clock check the slice's own clock check with its port driver (205.6 ps at SS on the build of commit ``95a4e24``), and flat timing reads the slices' registers themselves.
In flat timing of the build of commit ``95a4e24`` the slices' registers are within 2.2 ps of the top's at both corners, and every egress input stays within the hold allowance, by 6.0 ps at the least.

The table macros' clock pins are led by 100 ps at SS in the same way (``clock_leads``), to cover the macros' 50 ps hold, as derived in the design plan (section Macro clock tap).
As routed they lead by 98.4 to 100.3 ps at SS and 68.7 to 70.4 ps at FF (``make clock-check``, the build of commit ``95a4e24``).
The slice's queue macros are led by 30 ps at SS (34.7 to 40.9 ps at SS and 17.3 to 20.3 ps at FF in the slice's own clock check, with its port driver), which their inputs' hold allows once hold repair has buffered the few that it leaves short (design plan, section Macro clock tap).

Constraint set
--------------

=====================================  ============================================================
file                                   contents
=====================================  ============================================================
``mcr_slice_func.sdc``                 slice clock, derates and mode for ``func``
``mcr_slice_shift.sdc``                slice clock, derates and mode for ``shift``
``mcr_slice_ports.tcl``                slice drivers, loads and port delays, for both modes
``mcr_slice_budget_first.tcl``         the slice's first budget set, which synthesis reads
``mcr_slice_budget_second.tcl``        the slice's second budget set, which every other reader takes
``synth_mcr_slice.sdc``                the slice's ``func`` constraints with the first budget set, for synthesis
``mcr_top_func.sdc``                   top clock, derates, mode and scan exceptions for ``func``
``mcr_top_shift.sdc``                  top clock, derates and mode for ``shift``
``mcr_top_ports.tcl``                  top drivers, loads and port delays, for both modes
=====================================  ============================================================

An SDC sources its neighbours from its own folder, so it must be read where it stands and not from a copy.
The port files also source the sign-off command's own procedures for port delays, so synthesis and timing must run where that command is installed.
All times are in ps and all loads in fF.

``mcr_slice_ports.tcl`` sources the second budget set, unless ``synth_budget_set`` names another, as ``synth_mcr_slice.sdc`` does for synthesis (see `Second budget set`_).

Port delays count from the mean clock arrival at the level's own registers.
Before the clock tree that is the clock's ideal edge.
After the tree the flow sets ``clock_tree_built`` to 1 and reads the SDC again, and the delays then count from the register whose arrival lies nearest the mean at every corner (a ``-reference_pin``).
The route and ECO stages read it once more after their wires are estimated or extracted, because a reference picked before any parasitics sat up to 20 ps off the routed mean.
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
They were set once before the first hardening, measured in flat timing of both routed levels, and set a second time from that measure; both levels were then hardened again.

First budget set
~~~~~~~~~~~~~~~~

The first set is kept in ``mcr_slice_budget_first.tcl``.

================  ======  ============  ======  ===================================================
ports             edge    ``-max``      -min    reason
================  ======  ============  ======  ===================================================
egress inputs     egress  75% (682 ps)  -20 ps  the strip needs about 91 ps, the slice about 140 ps
egress outputs    egress  75% (682 ps)  0       the same split, outward
band inputs       band    40% (364 ps)  -20 ps  the slice's inputs fan out behind their registers
band outputs      band    40% (364 ps)  0       the top's side is one register beside the slice
================  ======  ============  ======  ===================================================

The egress inputs are ``egr_req_valid`` and ``egr_req_port``, and the egress outputs ``egr_desc_valid``, ``egr_desc`` and ``egr_nonempty``.
The band inputs are ``rst_n``, ``job_valid``, ``job_map``, ``job_desc``, the ``reg_*`` inputs, ``scan_en`` and ``scan_in``, and the band outputs ``job_credit``, ``reg_rvalid``, ``reg_rdata`` and ``scan_out``.

In ``shift`` the same fractions apply to the 10 ns period, which gives the scan ports 4 ns each way.

An egress signal crosses the top's strip between the top pin and the slice pin, through a port buffer and the hold buffers that repair adds.
The top pin has 65%, so the strip gets the difference between the slice's budget and 65%.

================================================  ===============  ===============
share of the 909 ps period                        slice at 70%     slice at 75%
================================================  ===============  ===============
outside the top (65%)                             591 ps           591 ps
strip (port buffer, wire, clock offset)           45 ps            91 ps
slice, less 27 ps of uncertainty                  246 ps           200 ps
slice needs about                                 140 ps           140 ps
================================================  ===============  ===============

A port buffer at SS with 5% OCV nearly fills 45 ps, which would leave nothing for the wire and the clock offset.
The slice needs about 140 ps for its register's clock to output (or setup), its wire to the pin and the uncertainty.
At 75% both sides have room, and the strip's 91 ps also covers the offset between the slice's registers and the top's mean arrival.
The plan allowed 10 um for the strip, and it was built 5.4 um deep.

A band-side path runs from a top register beside the slice, across a channel of at most 10 um, to a register at the slice pin, or back.
Both ends are a register and a short wire, so the split matters little at first.
At 40% the top has 364 ps for its clock to output, the channel and the clock offset, and the slice keeps 518 ps after uncertainty.
The slice gets the larger share because its band-side inputs fan out to the job FIFO and the register port behind the pins, while the top drives each pin from a register placed beside the slice.

The ``-min`` of -20 ps on every input is the hold allowance.
Part of the slice's tree is wire, which does not speed up at FF while the top's cell-built lead does, so the slice's registers may capture after the top's.
The plan estimated 18 ps, and we carry 20 ps.
The egress inputs take the same allowance, because their data also comes from the top's side of the offset and passes only a port buffer and at most one hold buffer there.
Outputs need none, since a late slice clock moves their data away from the top's hold edge.

Against the first set
~~~~~~~~~~~~~~~~~~~~~

Flat timing of the build of commit ``14442fc``'s flow (``make flat-timing``) measures the share of the period that each slice port spends outside the slice, counted from the mean clock at that slice's registers.
The table gives the range over the four instances of the worst port in each group, in ``func``.

===============  ======  ==================  ===================  ============================
group            budget  share at SS         worst margin at SS   hold at FF, above allowance
===============  ======  ==================  ===================  ============================
egress inputs    75%     76.4% to 77.1%      -19.0 ps             +7.7 to +10.0 ps
egress outputs   75%     80.2% to 80.8%      -52.5 ps
band inputs      40%     53.7% to 58.1%      -164.9 ps            +44.4 ps or more
band outputs     40%     32.1% to 48.2%      -74.7 ps
===============  ======  ==================  ===================  ============================

* The egress inputs are over mostly because the slices' registers run 9 to 13 ps early at SS against the top's (see `Clock lead`_), which the strip pays.
* The egress outputs are over because the top's repair puts one to four hold buffers behind each port buffer for hold at FF, which cost setup at SS.
* 59 to 73 of the 140 band inputs of each slice are over, the worst on ``job_map``. Their slice side is a pin register, so the excess is time that the top's side takes.
* Of the band outputs only three of ``u_slice1`` are over, the worst ``job_credit``.
* Of the scan ports, ``scan_out[5]`` of ``u_slice3`` is over in ``func`` (43.9%), and the eight ``scan_in`` of ``u_slice0`` in ``shift`` (49.9%), since they come from the top's own ``scan_in`` ports, whose budget is already 45%.

Flat slack is nonetheless positive in all four contexts.

=========  ===============  ==============
context    setup (ps)       hold (ps)
=========  ===============  ==============
func, SS   +0.76            +31.62
func, FF   +110.23          +12.78
shift, SS  +3,182.61        +31.62
shift, FF  +3,292.08        +12.78
=========  ===============  ==============

The worst setup path is ``egr1_req_valid[0]`` into ``u_slice1``'s request register, and the worst hold path a scan link inside ``u_slice0``.

Second budget set
~~~~~~~~~~~~~~~~~

The second set is kept in ``mcr_slice_budget_second.tcl``, and set from flat timing of the build of commit ``fa8f1d7``'s flow, whose top has its egress strips trimmed (runs/rebudget.rst; the plan's section Slice budgets has the shares by instance and corner).

================  ======  ================  ======  ==========================================================
ports             edge    ``-max``          -min    reason
================  ======  ================  ======  ==========================================================
egress inputs     egress  75% (682 ps)      -20 ps  measured 74.5% outside; the slice has 5 ps more to give
egress outputs    egress  77% (700 ps)      0       measured 76.5%
band inputs       band    60% (545 ps)      -20 ps  measured 58.1%, the job map from the table's registers
band outputs      band    50% (455 ps)      0       measured 48.2%, ``job_credit``
scan inputs       band    40% func, 55%     -20 ps  measured 49.9% in ``shift``, where alone they reach a flop
                          shift
scan outputs      band    46% (418 ps)      0       measured 43.9%
================  ======  ================  ======  ==========================================================

In ``func`` the scan inputs keep 40% because the RTL joins ``scan_in`` to ``scan_out`` by a wire until the chains are stitched.
Synthesis reads the first set (``synth_mcr_slice.sdc``): with the second it made a netlist whose global route overflowed beside the queue macros, while the first set's netlist closed against the second set in the layout stages.
The sign-off configuration of the slice holds the SDC to the second set's shares.

On the rehardened levels of commit ``8b3c968`` flat timing finds every band and scan port within the second set, the egress request inputs of each slice up to 75.6% (west) and 76.6% (east) against 75%, and two egress outputs of ``u_slice2`` at 77.1% against 77%.
The east slices' registers ran 6.2 to 6.4 ps early at SS, and the earliest change at an egress input at FF stood 19.9 ps before the slice's mean clock, at the allowance.
The slice pins on the top's register tree closed these misses (commit ``1ff4363``, runs/clock_tree_shared.rst), and on the build with the slice's macro lead of 30 ps every slice port is within the second set: egress inputs at most 74.8%, egress outputs 74.3%, band inputs 57.8%, band outputs 41.0% (runs/slice_clock_lead.rst).
The same build timed against the first set fails on 17 groups of ports.

The top's own checks at a slice pin read only the slice's timing view, which leaves the top almost the whole cycle, so the top's repair does not see the slice budgets.
On the build with the macro checks derated, flat timing then found ``job_map[20]`` at 61.8% of 60% and the scan outputs of ``u_slice3`` at 53.8% of 46%, on paths that the top's checks met with 175 to 194 ps to spare.
The top's ECO stage now measures, at each slice pin in ``func`` at SS, the time used outside the slice as flat timing counts it, with the wire inside the slice that the abstract stage writes for each port (``reports/abstract/port_wires_SS.txt``).
Each pin within its group's margin of its share (``eco_budget_margins``: 8 ps, and 30 ps for the scan outputs, whose nets run the die's length) gets a ``set_max_delay`` for one setup repair, which is then taken off again, so neither the database nor the constraints carry it.
On the build of commit ``95a4e24`` 27 pins got one, and flat timing finds every port within the second set: egress inputs at most 73.8% (10.6 ps to spare, and 6.0 ps beyond the hold allowance), egress outputs 73.2%, band inputs 58.6%, band outputs 41.8% and scan outputs 44.9% (runs/check_derate.rst).

Egress timing on the routed levels
----------------------------------

Both levels close the egress interface on their routed databases.
The ECO stage extracts the wires, reads the constraints again and repairs setup and hold, and then takes the steps below before it routes the nets that changed.
The cells that these steps add or swap are all SLVT, because an SLVT buffer keeps about 0.65 of its SS delay at FF where an RVT one keeps under half, so an SLVT chain meets hold at FF with less delay at SS.

=====  ===============================================================  ================================
level  step                                                             build of ``14442fc``'s flow
=====  ===============================================================  ================================
slice  the egress request registers become ``SDFHx1_ASAP7_75t_SL``,     32 registers
       with 10 ps less setup at SS for 1 ps more hold at FF
slice  every buffer in front of their data pins becomes SLVT            65 buffers
slice  each endpoint within 5 ps of a hold miss takes up to four        30 buffers on 25 request inputs
       ``BUFx2_ASAP7_75t_SL`` at its data pin, while its setup at SS
       stays at 17 ps or more
top    every buffer between a slice's egress pins and the top's ports   1,482 buffers
       becomes SLVT
top    each endpoint within 5 ps of a hold miss takes one such buffer   none
top    the slices' register offset is checked against its window        -16.4 ps at SS, no pad
       (see `Clock lead`_)
=====  ===============================================================  ================================

The request registers also hang on a clock branch of their own in the slice, padded to lead the other registers by 20 ps at SS (``early_registers``), and the top's egress port buffers are SLVT from the floorplan on.

=============================  ===============  ==============
result                         setup at SS      hold at FF
=============================  ===============  ==============
slice, ECO stage               +0.47 ps         +5.34 ps
slice, whole sign-off run      +0.44 ps         +2.1 ps
top, ECO stage                 +0.81 ps         +14.26 ps
flat timing, ``func``          +0.76 ps         +12.78 ps
=============================  ===============  ==============

The slice's whole sign-off run, on the same layout from commit ``30b1a9f``'s flow, ended in SIGNOFF PASS with hold at +12.2 ps at TT, an IR drop of 0.53% and 84.36 mW.
The top's whole sign-off run of this build is recorded in runs/egress_chains.rst.

The SLVT share of the cells, without taps and fill, may be at most 32% at each level (design plan, section Sign-off and own checks).
The floorplan check measures it after placement only, so the top's final share is close to the limit with no check holding it there.

=====  ================================  ================================
level  after placement                   final netlist
=====  ================================  ================================
slice  17.4% (7,434 of 42,841 cells)     24.1% (11,404 of 47,324 cells)
top    18.7% (4,458 of 23,873 cells)     29.6% (8,992 of 30,385 cells)
=====  ================================  ================================

Drivers and loads
-----------------

Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``, except in the slice's timing views (see `Views`_).
The loads stand for what each output drives in place.

=====================================  ========  ==========================================================
outputs                                load      stands for
=====================================  ========  ==========================================================
every ``mcr_top`` output               10 fF     the neighbour's input and about 50 um of wire
slice ``job_credit``, ``scan_out``     4 fF      a top register beside the slice and the channel wire
slice ``reg_rvalid``, ``reg_rdata``    12 fF     a top register and about 60 um of wire across the band
slice egress outputs                   3 fF      a top port buffer and the strip wire
=====================================  ========  ==========================================================

The register bus returns to the top's register block across the band, and 4 fF left its drivers too weak for that wire.
Every slice output is held to 160 ps of slew, half the cells' 320 ps, because the top's wire comes on top of these loads.

Exceptions
----------

=======================================================  ============  ==================================================================
exception                                                mode          reason
=======================================================  ============  ==================================================================
``set_case_analysis 0`` on ``scan_en``                   ``func``      data inputs of the scan flops selected, clock gates on their enables
``set_case_analysis 1`` on ``scan_en``                   ``shift``     scan inputs selected, every clock gate open
``set_false_path -setup`` from ``scan_in*``              top ``func``  scan links carry no data with ``scan_en`` at 0
``set_false_path -setup`` to ``scan_out*``               top ``func``  the same
``set_false_path -setup`` to ``u_slice*/scan_in*``       top ``func``  the same, for the links between the slices
=======================================================  ============  ==================================================================

The scan paths keep their hold checks in ``func`` and are timed for setup in ``shift`` at 10 ns.
The equivalence proof of the routed netlist with ``scan_en`` held at 0 against the RTL, which has no chains, shows that no register depends on them.
The constraint set has no multicycle path, maximum delay or clock group.

Power
-----

Grid
~~~~

Both levels have one supply pair, ``VDD`` and ``VSS``, at 0.7 V at the typical corner.
Widths, spacings and pitches are in um, and the spacing is that between the VDD and VSS straps of a pair.

=====  ==========  ===========================================  ======================================================
layer  direction   ``mcr_slice``                                ``mcr_top``
=====  ==========  ===========================================  ======================================================
M1     horizontal  rails 0.018 on every row (pitch 0.54)        the same
M2     horizontal  rails 0.018 over the M1 rails                the same
M5     vertical    straps 0.12, spacing 0.072, pitch 5.4,       the same, at pitch 1.08 over each table macro,
                   at pitch 1.08 over each queue macro          none over the slices
M6     horizontal  straps 0.288, spacing 0.096, pitch 5.4,      the same in the band, none over the slices
                   the supply pins
M7     vertical                                                 straps 0.544, spacing 0.544, pitch 5.4, across the
                                                                whole die, with vias onto the slices' M6
M8     horizontal                                               straps 1.77, spacing 1.008, VDD at y = 8.08 + 8.334k,
                                                                two VSS straps 2.778 and 5.556 um below each
M9     vertical                                                 straps 1.77, spacing 1.008, pitch 5.556, VDD at
                                                                x = 16.08 + 5.556k, VSS 2.778 um to the left
=====  ==========  ===========================================  ======================================================

The slice's supply pins are its eight VDD and eight VSS straps on M6, 0.288 um wide and running from x = 1.08 to 333.882 um.
In R0 their centre lines are at y = 1.977 + 5.4k um for VDD and 1.593 + 5.4k um for VSS (k = 0 to 7).
The top reaches them from every M7 strap that crosses the slice, with the cuts at a 0.078 um pitch.
The macros' denser M5 straps carry their estimated power (3 mW a queue macro on 281 um2, 8 mW a table macro).

M8 and M9 carry no signal at the top, so they are filled about as far as the kit allows.
Their straps stay under 1.805 um, above which a via needs two cuts.
M9 repeats nine times in 50 um, so a strap of the bump's own rail runs under the centre of every pad.
M8 has two VSS straps for each VDD strap, because VSS's outer bump columns stand 40 um from the die's ends and M8 spreads their current along x.

The top has no supply pin in its DEF.
Its supply is meant to enter through package bumps onto its M9 straps, as the bump model below assumes.

Bump feed
~~~~~~~~~

``scripts/bumps.py`` writes the feed points of the top's sign-off configuration from the routed top's DEF.
The bump array takes its origin from the lowest VDD straps of M9 (x) and M8 (y).
Each rail has bumps at a 50 um pitch, with VSS offset 25 um from VDD in both directions.
A bump is a 16 um pad, and it is kept only where the pad lies inside the die.
It is fed at points 2 um apart along every M9 strap of its rail under the pad.

====  =====  =====  ===========  ====================================
rail  bumps  array  feed points  sites (um)
====  =====  =====  ===========  ====================================
VDD   98     14x7   2,419        x = 16.08 + 50k, y = 8.08 + 50k
VSS   91     13x7   2,418        x = 41.08 + 50k, y = 33.08 + 50k
====  =====  =====  ===========  ====================================

The lowest VDD pads stand 0.08 um above the die's lower edge and the highest VSS pads reach its upper edge, so the package must allow pads at the die's edge.
With 2 um kept clear, VSS keeps only six rows, and the top's own IR check then reads 3.34% on VSS (run record "Own IR check of the top", section Dense top grid).
The IR figures below hold only for this feed, and a package that feeds the block otherwise must be analysed again.
The counts are those of commit ``ae2af7f``'s routed top, whose power grid the build of commit ``14442fc``'s flow repeats.
The script must be run again whenever the die or the grid changes.

IR drop
~~~~~~~

The drops of the two levels add, so the specification's 3.0% per rail is shared between them.
The split is set once from the measured drops, and a new split changes both levels' limits together.

=========  ======  ==========  ================================================================
level      share   at 0.7 V    measured
=========  ======  ==========  ================================================================
slice      1.0%    7 mV        0.53% VDD (3.7 mV) and 0.51% VSS (3.5 mV), the slice's whole
                               sign-off run
top        2.0%    14 mV       1.73% VDD (12.1 mV) and 1.89% VSS (13.3 mV), ``make ir-top`` on
                               commit ``ae2af7f``'s build
sum        3.0%    21 mV       2.25% VDD and 2.40% VSS, the same check with the slice's drop
=========  ======  ==========  ================================================================

The sign-off command's IR check at the top puts each slice's whole current into the grid at a single node, which reads far over the share and does not stand for the layout.
``make ir-top`` stands in for it (run record "Own IR check of the top", section Dense top grid).
It spreads each slice's current over the slice's M6 supply pins as the slice's own run fed them, and fails over 2.0% at the top or 3.0% with the slice's drop.
On the same build no cell of the top drops more than 2%, and the table macros at the band's ends drop under 3 mV.
Both levels take their power from the bench's ``workload`` run at TT (84.36 mW a slice in its whole sign-off run, and 526.1 mW for the block in the own check of commit ``ae2af7f``'s build), which rests on the macros' estimates (see `Estimates`_).

Blockages and routing layers
----------------------------

==============  ===========  ==========  ===============================================
level           signals      clock       power only
==============  ===========  ==========  ===============================================
``mcr_slice``   M2 to M6     M4 to M6    none above M6
``mcr_top``     M2 to M7     M4 to M7    M8 and M9
==============  ===========  ==========  ===============================================

M1 carries the cell pins and rails, so signals start on M2.
The limits files hold the highest routing layer of each level (M6 for the slice and M7 for the top).

* The slice's LEF obstructs M1 to M6 over its whole outline. The top routes over a slice on M7 only, signals and power straps together.
* The table and queue macros obstruct M1 to M4, with a 2 um halo. Each pair of table macros faces a 16 um channel for its pins.
* ``mcr_top`` uses every layer from M1 to M9 over its whole outline, M1 to M7 for signals and power and M8 and M9 for its power mesh.

The block therefore leaves no layer free for chip signals over it, and they must go around it.
Its pins stand on the die edge on M4 (west and east) and M5 (north and south), so the chip meets them from outside the outline.

Reset and initialisation
------------------------

``rst_n`` is active low and sampled on ``clk``, so ``clk`` must run while it is low.
It must stay low for at least ``RESET_CYCLES`` (8) cycles, as the interface specification derives (section Minimum length).

* The top registers ``rst_n`` once at the west edge, and that register is its reset.
* ``rst_n`` also enters the ``job_ready`` register's input directly, so that ``job_ready`` is low in the first cycle of reset.
* A register beside each slice drives the slice's ``rst_n`` pin, low while the top is in reset or initialising, and the slice registers it once more.
* After reset the top writes zeros to all 256 rows of the sixteen table banks in parallel (``INIT_CYCLES``, 256).

==============================  =============================================================
cycle (``rst_n`` low from a)    state
==============================  =============================================================
a                               a beat accepted now is discarded
a + 1                           top in reset, ``job_ready`` low
a + 2                           slice ``rst_n`` pins low
a + 3                           slices in reset
end of reset, then 256 cycles   table initialisation with ``job_ready`` low
next cycle                      slices leave reset and ``job_ready`` rises in the same cycle
==============================  =============================================================

``job_ready`` first rises at most 270 cycles after the last cycle with ``rst_n`` low.
Egress requests before that cycle get no response and are not counted, and the state of every port during reset is given in the interface specification (section Ports during reset and initialisation).
The reset is timed as data in both modes, with the west budget and its hold check, and no exception names it.
``scan_en`` must be low throughout functional operation, reset included.

Reset discards every queued copy, including copies whose counts the buffer manager already has, and the ports give no way to tell which were discarded.
The buffer manager and the egress schedulers must therefore be reset with the block.

Scan
----

Each level has eight chains, and the top's chains contain the slices'.
Top chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of slices 0, 1, 2 and 3, in that order, and then through the top's own segment to ``scan_out[k]``.
Slice 0's ``scan_in`` thus keeps the net that the RTL gives it, because the sign-off command compares a hardened block's inputs and takes only ports as rewired by scan.
The sign-off configuration lists ``scan_in`` into ``u_slice0/scan_in`` as a static crossing in ``func``, where no flop selects it.

Shift runs with ``scan_en`` high and ``clk`` at 10 ns.
The chains are stitched by location after a first placement, and the clock gates take ``scan_en`` on their test enable, so every gate is open in ``shift``.
ASAP7's scan flop has only an inverted output, so a chain may invert.

========  ====================  ==========  ======  ========
chain     slice segments        top's own   length  inverts
========  ====================  ==========  ======  ========
0, 1      4 x 790               536         3,696   no
2         4 x 791               537         3,701   yes
3, 4      4 x 790               536         3,696   no
5         4 x 791               537         3,701   yes
6         4 x 790               536         3,696   no
7         4 x 791               537         3,701   yes
========  ====================  ==========  ======  ========

The lengths are traced by ``scripts/scan_chains.py`` from the routed netlists of the build of release 1.1, and ``make scan-shift`` shifts a pattern through all sixteen chains of the two levels.
The slice holds 6,323 scan flops, 74 of them spares, and the top 4,291 of its own, 48 of them spares, 29,583 in all.
A full load takes 3,701 shift cycles, 37.0 us at 10 ns.

``scan_en`` fans out to every scan flop and clock gate through a buffer tree of its own.
Both modes hold it constant by case analysis, so no mode times a change of ``scan_en``, and the capture cycles of a test have no at-speed constraint.

Spare cells
-----------

From release 1.1 both levels carry clusters of spare cells for changes in metal alone.
The plan's section Spare cells gives what a cluster holds and why, and where the clusters stand.

=============  ========  =====  ========  ===================================================================
level          clusters  cells  area um2  where
=============  ========  =====  ========  ===================================================================
``mcr_slice``  37        629    75.5      decoder and registers, issue and dispatch (2), each peel lane, crossbar (2), each bank's pointers and counts, each egress request path, and a grid of 10
``mcr_top``    24        408    49.0      decoder, register block, ingress and issue, response FIFO, table control (4), popcount and copy count (2), band pipeline (4), and a grid of 10
=============  ========  =====  ========  ===================================================================

Each cluster holds two ``NAND2x1``, two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, two ``INVx1``, an ``INVx3``, a ``BUFx2``, a ``BUFx4``, an ``XOR2x1``, an ``AO22x1``, two ``SDFHx1`` and a ``TIEHIx1`` and ``TIELOx1``, side by side in one row.
They are RVT, but for the gates of the clusters by the slice's peel lanes and crossbar, which are SLVT.
Instances are named ``spare_<unit>_<n>__<cell>`` (``spare_lane3_0__nand2_1``), and the tie nets ``spare_<unit>_<n>__high`` and ``__low``.
The slice's spares appear in every slice instance under the instance's name.
``runs/spare_table_slice.txt`` and ``runs/spare_table_top.txt`` list every cluster's unit and the distance from each unit's registers to the nearest spare of each kind, as ``make spare-table`` writes them from the routed DEF.

The gates' inputs are tied and their outputs open.
The flops are clocked from the level's register tree, their D is tied low, and they sit in the scan chains, whose lengths under `Scan`_ include them.

A change on the spares is a script on the routed database of the release, run as an ECO stage of its own:

#. Pick the nearest spares of the kinds needed, by unit (``spare_bank3_*``).
#. Take each used input off its tie net and onto the signal, and move the loads of a changed net onto the spare's output. A flop needs only its D and its output's loads; its clock, scan enable and chain stay as they are.
#. Destroy the wires of every net whose pins changed, route them incrementally and detail-route. No cell is added, moved or resized, and the fill stays.
#. Run sign-off with the same limits and a ``[frozen]`` table that keeps the base layers, ports, pins, outline and clock tree, and compare the netlist with the changed RTL.

Signals route on M2 to M6 in the slice and M2 to M7 at the top, so a change may touch V1 and M2 to M6 (slice) or M2 to M7 (top) with their vias.
It draws no M1 wire and leaves V0 and the base layers alone, but each pin that it rewires takes a new V1 cut, whose enclosure lies on M1.
M8 and M9 carry only power.
A spare has the delay of an x1 gate, and the egress and band ports of the slice keep little margin (see `Egress timing on the routed levels`_), so a change on those paths needs a timing run before it is committed.

Release 1.3
-----------

Release 1.3 is a new layout of both levels from the RTL of release 1.2's revision of the specification with three defects mended (the plan's section RTL freeze).

* A copy for a full port now stops only the lane that holds its job; before, the slice could stop for every job that shared a port with the lane's other copies.
* A ``CREDITS`` read returns the credits at its place in the stream; before, it also counted jobs up to four cycles behind it.
* The slice sustains its copy rates for more mixes of jobs (the specification's section Copies and per-port order states what holds).

For chip integration:

* The slice's outline is one row group taller, 335 x 43.20 um, so its abstract LEF, GDS, netlist and timing views all change, and the top's band between the slices is 1.08 um narrower at each edge; the pin order and the pins' x positions are those of release 1.2.
* ``CONFIG`` bits 31:24 (``REVISION``) read 0 at both levels, as for every release from a new layout, and 1 in release 1.2.
* The top's copy-count output registers stand at the east edge and the slices' egress registers under their pins, as the floorplan intends, since the scan swap now keeps them in their strips.
* The constraint set and budgets do not change.

Every view comes from ``make handoff`` on the release 1.3 commit, and release 1.2's views from the same command on commit ``cf92c6b``.

Release 1.4
-----------

Release 1.4 keeps release 1.3's RTL and slice, whose layout the flow rebuilds unchanged, and lays the top out anew.
The top's repair now leaves out the layout tool's crosstalk cures of nets into and over the slices, which had strung small buffers along the paths between the slices' band pins and the top's registers.

For chip integration:

* Every slice view (abstract LEF, GDS, netlist, timing views) is release 1.3's, byte for byte.
* The top's netlist, DEF and GDS change; its ports, pins and constraint set do not.
* Flat timing keeps every slice port within the second budget set again, the band and scan ports included.

Every view comes from ``make handoff`` on commit ``e325187``, which gathered 28 views from release 1.4's layouts (runs/release_1_4.rst).

Release 1.5
-----------

Release 1.5 is a new layout of both levels with the slice's RTL mended, so that a job that meets a full port in any peel pair stops only its own lane (the design review's row N1).

For chip integration:

* The slice's abstract keeps its outline, 335 x 43.20 um, and every pin of release 1.4 at the same place and layer; its GDS, netlist and timing views change.
* The slice's insertion at SS is 194.9 ps in its abstract, against 199.0 ps in release 1.4.
* The top's netlist, DEF and GDS change; its ports, pins and constraint set do not.
* Flat timing keeps every slice port within the second budget set, the egress inputs at most 73.7% of the cycle against 75% and 3.9 ps beyond the hold allowance at SS.

Every view comes from ``make handoff`` on commit ``bce854b``, which gathered 28 views from release 1.5's layouts (runs/release_1_5.rst).

Estimates
---------

The kit ships one typical timing view for each macro, ``fakeram7_256x256`` (the table, 16 at the top) and ``fakeregfile_128x64`` (the queues, 8 in each slice), and no usable simulation model.
The items below rest on those views or on our own models, so their figures are estimates.

* Setup and hold of every path into or out of a macro, at both levels and in flat timing, with the 10% derate in place of corner views. This includes the table's address and merge paths, the queue banks' write and read paths, and the whole-design slack.
* The macros' early clock taps, sized from the view's 50 ps hold, and the time that they leave the address and read paths.
* Power and IR drop, which count each macro by its view's power plus the figure in the limits files (3 mW a queue macro, 8 mW a table macro), and therefore the split of the IR shares.
* Simulation and scan shift through the macros, which use our own models with the LEF's pins (``sim/fakeram7_256x256.v``, ``sim/fakeregfile_128x64.v``).

Status
------

Both levels of release 1.5 are routed to GDS with no router marker.
The slice's whole sign-off run ended in SIGNOFF PASS, and the top's in SIGNOFF OPEN on the sign-off command's IR check alone (runs/release_1_5.rst).

The open items that bear on integration are these.

* The sign-off command's IR check at the top loads each slice at one node, and the own check stands in for it (``make ir-top``).
* Flat timing passes setup and hold in all four slice contexts and keeps every slice port within the second budget set, the egress inputs at most 73.7% of the cycle against 75% and 3.9 ps beyond the hold allowance at SS.
* The slice alone meets setup by 2.3 ps at SS, on the path from ``reg_valid`` to its register, against 10.6 ps in release 1.4.
* The bump array needs pads at the die's edge (see `Bump feed`_).
