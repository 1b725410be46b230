First placement of the top
==========================

We placed ``mcr_top`` (RTL at ``0bf6c84``) with the four slices as hard blocks, each read from the abstract and timing view written from the placed slice: ``make place-top``.
The slice view comes from a placement without a clock tree, so every path through a slice pin is an estimate, as is every path through a table macro.
Figures are at SS with ideal clocks, 5% OCV and 27 ps of setup uncertainty.

Floorplan
---------

The die is two slices and the 10 um channel between them wide, plus the core margins, and half that tall: 682.16 x 341.08 um.
Slices 0 and 1 stand 5.4 um under the north edge in R0, slices 2 and 3 5.4 um over the south edge in MX, so the band runs from 45.4 to 295.7 um.
The sixteen table macros form eight pairs across the band's middle, the west bank of each pair mirrored so that both pin edges face a 16 um channel.
Each group of four banks takes two neighbouring pairs, west to east.
Every egress port stands on the die edge straight over or under the slice pin that it feeds, with one ``BUFx4`` between them in the strip.
The 134 registers behind the west pins and the 42 behind the east pins are held to 10 um strips along their edges.

Results
-------

======================================  ==================
figure                                  value
======================================  ==================
synthesized cells (macros and slices)   14,961
placed cells (no taps)                  24,552
of which egress port buffers            1,440
scan flops                              4,243
taps and end caps                       15,296
SLVT share of cells                     8.5%
cell and tap area (um2)                 3,843
utilization of the rows                 3.2%
global placement overflow               0.10
setup WNS / TNS (ps)                    -191.8 / -1,181.6
setup WNS without the scan links (ps)   -23.0
hold WNS (ps), no repair                +24.7
======================================  ==================

.. image:: img/top_place.png

The band stays nearly empty, as the plan expects at this size. Cells gather along the macro row and below its middle, where the quarter registers of the southern slices stand.

Failing paths
-------------

Every endpoint worse than -23 ps is a scan path timed in functional mode (ten endpoints).
The chain runs from the top's own flops through slices 0, 1, 2 and 3 to ``scan_out`` on the west edge, so two links cross the die: slice 1 (north-east) to slice 2 (south-west), and slice 3 (south-east) back to the west edge.

::

   Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
    236.05  v u_slice3/scan_out[0] (mcr_slice)
    ...       18 repeaters (first placement of this round)
    631.78  v scan_out[0] (out)
    472.95  data required time
   -158.83  slack (VIOLATED)

Such a link has the 20% of the period that the two 40% and 45% port budgets leave, which no wire of 500 um meets.
With ``scan_en`` held at 0, these paths carry nothing in functional mode, and shift mode times them at 10 ns.
They need either a functional-mode exception with its reason in the constraints, or a chain order of 0, 1, 3, 2 in the RTL.
The slices size their output drivers for the 4 fF load in the slice constraints, so pins on the nets of ``reg_rdata``, ``reg_rvalid`` and ``scan_out`` of the slices break the 320 ps slew limit at the top (24 in an earlier run, 8 in the last, ``u_slice2/reg_rdata[24]`` at 400 ps in the earlier one). A load in the slice constraints that counts the top's wire to the register block would size them.

The worst path otherwise is the partial count of a table group (start ``u_table.u_group3.merged_q[15]``, end ``u_table.u_group3.partial_q[46]``, 14 cells, 879 ps against 842 in an earlier run). It moves by some 40 ps from one placement to the next, between -67 and -16 ps, as the placer settles the merge register between its two loads, and in the last run the worst of them was ``u_table.u_group0.partial_q[4]`` at -23.0 ps.
The merge register also feeds the run across the band to the slices, so the placer leaves it between the two, and 260 ps go to wire and repeaters before the first of six full adders.
A copy of the merge register for the count alone, or one more stage in the count, would take it out; the count's latency is free.

Fixes in this round
-------------------

=======================================================  ========  ============
change                                                   WNS (ps)  non-scan WNS
=======================================================  ========  ============
first placement                                          -270.2    -48.4
port registers at the edges, chains from their pins      -158.8    -36.9
slice outline from the measured growth                   -178.9    -24.8
slice with its west macros mirrored                      -191.8    -23.0
=======================================================  ========  ============

The rows are runs in order, over which the RTL moved from ``f89d556`` to ``0bf6c84``.
The scan links set the worst slack in each, and they move with the slice's view.

* ``rsp_data[39]`` missed by 35 ps because its register stood 300 um into the band, pulled between the response records and the pin. Holding the registers behind the west and east pins to their edges put the run across the band on a register-to-register path, and the port paths now meet.
* Scan chain 5 started at a flop at the band's east end, 600 um from ``scan_in[5]``, and missed by 48 ps. Each chain now runs out from its pin along the lower half of its strip and back along the upper half.
* The first floorplan put slice 1 past the core (``MPL-0034 Cannot place u_slice1 ... outside of the core``), since the rows stop at a whole site; its x now counts from the core box, snapped down to the track grid.
* The rails beside the table macros lost their vias up (``PDN-0257``) until the macro grid's halo was made half the rows' halo.

Checks
------

The early sign-off check passes on the placed DEF (lock, placement taps, exceptions, constrained, sdc), with the slice's views at SS, TT and FF.
A global route after placement finds 75 gcell edges over the adjusted capacity by 75 tracks in all, every one of them with free tracks.
No clock tree, hold repair, detailed routing or IR analysis has run.
The M8 and M9 mesh and the slices' M6-to-M7 via stacks are built, but not yet checked against the deck.
