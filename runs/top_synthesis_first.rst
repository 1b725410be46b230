First synthesis of the top level
================================

We synthesized ``mcr_top`` from the RTL with the four slices as black boxes, so the counts below are the top's own cells.
The run used the project's synthesis script with the functional constraints (``constraints/mcr_top_func.sdc``), the ASAP7 slow-corner libraries of all three threshold voltages and the table macro's timing view.
Registers were kept one for one with the RTL and never store their complement.
The netlist went no further than synthesis, so no placement, repair, scan insertion or clock tree is counted yet.

Result
------

The synthesis's estimate of the layout met the 909 ps clock at the slow corner.
Its slack figure is no margin, because cells are sized down until the clock is just met.

========================  ==========  ==========
figure                    first run   after fix
========================  ==========  ==========
cells, macros included    14,760      15,197
registers                 4,154       4,243
table macros              16          16
slice black boxes         4           4
area (um2), macros incl.  46,338      46,366
========================  ==========  ==========

Macros account for 44,030 um2 of that area, so standard cells cover about 2,340 um2.
The cell count is 35% of the specification's ceiling of 44,000 for the top, and below the plan's estimate of 22,000.

Most cells are registers (4,243), the inverters that turn the library's inverted-output flops back to the true value (about 4,000), the AND-OR merge of the banks and the enable multiplexers of the response records (about 3,400 AO cells), and the full adders of the partial counts (900).
The largest register groups are the four 256-bit group merge registers, the response FIFO (four records of 256 bits), the row register beside the slices and the table write data.

Fix after the first run
-----------------------

The first run's longest estimated paths were these:

* the 64-bit partial counts at each group, from the merge register through about ten full adders,
* the counter clear, decoded in the same cycle and placed in front of the 48-bit adders,
* ``rst_q``, which fanned out to about 1,000 loads before the reset gating of the counters.

We split the group counts into eight 32-bit partials, each written as one sum so that synthesis builds a carry-save tree, decoded the counter accesses one stage earlier and selected the cleared value after the adder, and gave the counters and the table write data their own copy of the reset, one cycle late.
The table write data enable no longer waits for the issue checks, since a beat without ``job_sop`` never waits.
That added 89 registers and left the latencies at the ports unchanged.

To see the margin that the sizing hides, we synthesized the fixed RTL once more against a 700 ps clock (the port budgets scaled with it).
The estimate met that clock too, with 119 more cells, and its longest paths were still the partial counts at the groups.

The response register's load enable, driven straight from ``rsp_ready``, reaches 65 flops and showed the worst slack before buffering.
It is left to placement to buffer, within the 45% input budget.

Not run
-------

No equivalence check against the RTL was run beyond the synthesis's own proof of each step, and no static timing with wires, OCV or a clock tree.
The real slices were not in the run, so the slice pins are timed against nothing.
