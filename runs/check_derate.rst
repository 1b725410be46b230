Macro checks derated, and the top's flow on the slice budgets
=============================================================

This record covers review item T2: the constraints derated the two macros' delay arcs by 10% for their typical-only views, but left their setup and hold checks at the view's 50 ps.
The checks now carry the same 10% at both levels.
The change moved both layouts, and the rebuilt top showed two weaknesses of the top's flow, which this record also covers: the ECO stage could not always bring a slice's clock offset into its window, and nothing in the top's flow saw the slice budgets, which only flat timing checks.

The build before is that of commit ``94fa404``'s flow (slice DEF SHA-256 ``9e0aa7a955f8...``, top ``80e0e6f70d71...``).
The build after is made from commit ``95a4e24`` (slice DEF ``4923aa4fe3b5...``, GDS ``4b3ba6f8fdac...``; top DEF ``cf1b626345db...``, GDS ``94320f0886f3...``).
Both levels came out the same at four and at eight threads.

Derating the checks
-------------------

The check derate is ``set_timing_derate -early -cell_check 1.10`` and ``-late -cell_check 1.10`` on each macro, in the functional and shift constraints of both levels.
With ``-early`` alone the hold check grows and with ``-late`` alone the setup check; OpenSTA refuses the command without one of them.
Timed on the routed slice of the build before (functional mode, worst of the eight queue macros):

==========================  ==========  ===========  ==========
derate on the checks         hold, FF    setup, FF    hold, SS
==========================  ==========  ===========  ==========
none                         +20.5 ps    +500.0 ps    +90.5 ps
``-early`` 1.10              +15.5 ps    +500.0 ps
``-early`` and ``-late``     +15.5 ps    +495.0 ps
==========================  ==========  ===========  ==========

Put into every constraint file, the derate moved the slice's global placement, which is timing-driven, although no macro path is near critical.
The slice that followed missed setup by 7.4 ps after its ECO stage, on egress outputs and lane paths that touch no macro.
An earlier trial, which also gave the derate to synthesis, had overflowed the slice's global route.
Synthesis and the two placement stages now read the constraints with ``macro_checks_derated`` set to 0, and every stage from the clock tree on, flat timing and sign-off read the derate.
The synthesized netlists and the placed slice stayed as they were; the slice changes from its clock-tree stage on, where hold repair sees the larger checks.

On the build after, with the checks derated:

===========================  ==========  ==========  ==========
queue macro inputs            SS          TT          FF
===========================  ==========  ==========  ==========
worst hold                    +97.6 ps    +49.7 ps    +20.9 ps
worst setup                   +185.9 ps
===========================  ==========  ==========  ==========

The table macros at the top hold by at least 38.4 ps at FF and keep 128.5 ps of setup at SS, also with the checks derated.

The slice's clock offset at the top
-----------------------------------

The top's clock-tree stage puts pads in front of each slice's clock pin and lets the tree builder balance them, with the slice's insertion delay, against the top's registers.
The ECO stage then sizes the pad nearest the pin until the slice's registers fall within -6 to +3 ps of the top's at SS.
On the first rebuilt top it stopped::

   Error: eco.tcl, 138 eco: 16 steps leave u_slice0's registers at +6.4 ps at SS

A log of each step showed two causes.
The offset does not follow the pad's size: on the first pad, BUFx2 to BUFx12f gave +23.8, +21.0, +27.2, +19.6, +25.3 and +22.5 ps, since the x4 and x8 cells are slower than the x3 and x6f beside them.
On the second pad no size fell in the window (the nearest were +4.0 and -7.9 ps), so the stage went back and forth between them.
The tree had put the slice at +4.3 ps, and routing added another 19.5 ps.
On the build before, the tree had put all four slices near -20 ps, and routing brought them to -3.1 to +3.1 ps.

Over the builds of this record, routing put every slice 3 to 22 ps later against the top's registers than the tree's estimates had, and never earlier.
Three changes went in:

* The procedure that moves a slice now tries every size of a pad, and taking the pad out, and keeps what lands nearest the window's middle; where that is outside the window, it goes on to the pad behind.
  RVT pads add slower steps to the SLVT ones.
* The clock-tree stage uses the same procedure to put each slice at -24 to -14 ps, so that routing brings it toward the window.
* Each slice pin gets three pads in place of two, so that the stage has the range.

The tree waits for the pads, so each one also delays the top's registers.
Four pads had the top's registers at 554.6 ps at SS in the routed top; three had them at 519.3 ps (516.0 ps on the build before).

=======================  ==============  =============  =============
slice offset at SS (ps)  clock tree      routed         after ECO
=======================  ==============  =============  =============
build before, 2 pads     -21.1 to -19.1  -3.1 to +3.1   -3.1 to +1.9
two pads, to -22..-12    -20.1 to -13.3  --             stopped, +3.5
four pads, to -26..-16   -18.5 to -17.0  -4.9 to +0.7   unchanged
three pads, to -24..-14  -17.8 to -14.1  -11.5 to -7.4  -1.8 to -1.2
=======================  ==============  =============  =============

The slice budgets in the top's flow
-----------------------------------

With the offsets in their window, flat timing failed::

   FAIL  func SS: u_slice0 band_in, 1 port(s) over the budget, worst job_map[20] -9.9 (61.1% of 60%)
   FAIL  func SS: u_slice1 band_in, 1 port(s) over the budget, worst job_map[20] -16.5 (61.8% of 60%)
   FAIL  func SS: u_slice2 egress_in, 3 port(s) over the budget, worst egr_req_port[15] -2.2 (75.2% of 75%)
   FAIL  func SS: u_slice3 scan, 5 port(s) over the budget, worst scan_out[5] -71.2 (53.8% of 46%)

The top's own checks met these paths with 174.7 ps (``job_map[20]``) and 194.3 ps (``scan_out[5]``) to spare, because at a slice pin they read only the slice's timing view, which leaves the top almost the whole cycle.
Nothing in the top's flow saw the share of the cycle that the slice's budgets give the top, so its repair left chains of LVT and RVT buffers on these long nets.
The build before met the budgets only because its repair happened to leave them faster.

The ECO stage now measures, at each slice pin, the time used outside the slice as flat timing counts it: from the slice's mean register clock (the pin's clock arrival and the slice's insertion delay) and with the wire inside the slice between the port and its cells.
The slice's abstract stage writes that wire for each port (up to 30.1 ps at SS, on ``reg_addr[5]``).
Each pin within its group's margin of its share gets a ``set_max_delay`` that makes its slack the time left in the share less the margin, timing repair runs on those paths alone (buffers are not taken out), and the limits are taken off again, so the constraints and sign-off are unchanged.
The margin is 8 ps for the egress and band groups, for the insertion that flat timing reads 2 to 6 ps longer in place and for the nets routed after the repair.
It is 30 ps for the scan outputs, whose nets run the die's length: with 8 ps, the routed wires of two of them came 14 and 25 ps slower than the repair's estimate, and flat timing failed on them.
On the final build, 27 pins got limits: 20 egress request inputs of the four slices, one ``job_map`` input and six scan outputs of ``u_slice3``.

Result
------

Both levels had whole sign-off runs on the build after, with the command's version 1.6d on 2026-12-25 (slice at four jobs, top at eight)::

   SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mcr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   setup/func/SS pass 0.021237 ns (at least 0), egr3_req_valid[6] to u_slice3/egr_req_valid[6]
   hold/func/FF pass 0.011847 ns (at least 0), egr0_req_valid[4] to u_slice0/egr_req_valid[4]

The top's ``ir`` is the pending ``tool:`` row, at 5.78% and 6.29%; ``make ir-top`` reads 1.73% and 1.89%, and 2.34% and 2.43% with the slice's own drop.

=================================================  ======================  ======================
figure                                             build before            build after
=================================================  ======================  ======================
slice sign-off, setup at SS / hold at FF            +7.7 / +2.0 ps          +8.4 / +1.7 ps
top sign-off, setup at SS / hold at FF              +17.5 / +15.6 ps        +21.2 / +11.8 ps
flat timing, setup at SS / hold at FF               +15.2 / +11.5 ps        +15.7 / +12.2 ps
egress inputs, largest share / least margin         74.8% / 2.3 ps          73.8% / 10.6 ps
egress inputs, least margin beyond the allowance    2.0 ps                  6.0 ps
egress outputs, largest share                       74.3%                   73.2%
band inputs / band outputs, largest share           57.8% / 41.0%           58.6% / 41.8%
scan outputs, largest share                         42.7%                   44.9%
queue macro inputs, hold at FF, checks grown        +15.5 ps                +20.9 ps
slice insertion at SS, abstract                     179.6 ps                181.5 ps
top registers at SS / FF, flat                      516.0 / 345.7 ps        519.2 / 342.7 ps
slices against the top at SS, flat                  -0.1 to +4.9 ps         +1.0 to +2.0 ps
top clock skew at SS, clock check                   31.4 ps                 46.2 ps
clock slew, slice / top, at SS                      65.4 / 60.4 ps          66.8 / 56.5 ps
placed cells, slice / top                           47,203 / 25,815         46,995 / 26,098
cell area, slice / top (um2)                        6,350.9 / 3,585.6       6,346.4 / 3,608.7
power, slice / top (mW)                             84.5 / 526.5            84.5 / 526.6
slice IR drop, VDD / VSS                            0.67% / 0.55%           0.61% / 0.54%
=================================================  ======================  ======================

The slice's hold at FF is 0.3 ps thinner, on the same egress request input (``egr_req_valid[5]``); the slice's ECO stage adds hold buffers only where 17 ps of setup stay, and the egress request inputs keep 8.4 ps of setup at SS at the least.
The project's own checks pass on the build after: the routed gates, the early sign-off of both placed levels, the floorplan and scan rules, the clock check, flat timing, the scan shift, equivalence of both levels and the IR check with its sum.

The pictures of the routed levels of the build after are runs/img/slice_final_checks.png and runs/img/top_final_checks.png.

A trial on the slice's tree
---------------------------

The slice's insertion stays at 182 ps at SS against the plan's 150 ps (issue class 1).
Read on the routed slice, the gated registers' clock passes five buffers to an ``ICGx1_ASAP7_75t_R`` gate (38.6 ps at SS behind a 48 ps slew) and a BUFx16f after it, so a stronger gate looked like a cut of up to 40 ps on those branches.
One trial, not committed, swapped the 56 gates to ``ICGx4_ASAP7_75t_SL`` before the tree was built.
The registers came at 218.4 ps at SS in the clock-tree stage (216.7 ps before), through seven levels as before, and the macros' branch took a pad to keep its lead.
The stronger gates shortened no path that sets the tree's insertion, so they were left as they are.

What was not checked or stays open
----------------------------------

* The ECO stage's own measure of the time used is an estimate of flat timing's: it leaves out the slice's insertion as read in place, and measures before the final detailed route. The margins cover the gaps seen on these builds, and flat timing remains the check.
* The path delay limits are a repair device of the ECO stage only. They are not written into the database or the constraints, and sign-off reads no exception from them.
* Scan inputs are left out of the budget repair in the functional mode, as flat timing leaves them untimed there.
* The top's clock skew at SS is 46.2 ps in the clock check, against 31.4 ps on the build before and 28.8 ps with four pads. The early end is a group of 459 registers beside ``u_slice3`` (its register-port flops ``slice_reg_*_q[3]`` and ``u_table.u_group3``), which see the clock from 487.9 ps, about 30 ps before the mean. Flat timing and sign-off meet it, but the branch was not traced further.
