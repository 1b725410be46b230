First whole sign-off runs of the top
====================================

We ran the sign-off command whole on the routed top, with the slice's own whole run (runs/slice_signoff_second.rst) under build/signoff for its hardened block.
The first run, on the top of commit ``85110ed``'s flow, found two faults that the flow's own checks had not shown, and we stopped it during DRC and mutants.
The second, on the top of commit ``b01678e``'s flow with both faults mended, ended in SIGNOFF OPEN: 26 checks passed, and slack, IR and levels are open.

Faults of the first run
-----------------------

The sign-off command compares a hardened block's inputs between the RTL, the synthesized netlist and the final one, and takes only ports as rewired by scan::

   FAIL  equiv        5 of 6 items passed, 361 s
           fail macros: 8 of 5000 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], u_slice0/scan_in[1], ...
   FAIL  rtl          4 of 6 items passed, 443 s
           error registers: 168 of 4233 registers' next states are undecided, with differences elsewhere: u_copy_count.cnt_count_q[1], ...

Each top chain ran from ``scan_in`` through the top's own flops into slice 0, so slice 0's ``scan_in`` pins were on the chains' tails where the RTL has the ``scan_in`` ports.
The chains now run through the four slices first and then through the top's own flops to ``scan_out``, and slice 0's ``scan_in`` keeps its RTL net.
With that difference gone, the RTL check also decided the 168 population-count registers that it had left open.
The change made one new crossing, ``scan_in`` straight into slice 0's ``scan_in``, which the top's configuration lists as static in functional mode, where ``scan_en`` holds every scan flop on its data input.

The first run also passed electrical, so the slices' 160 ps output limit mended the 369 ps ``reg_rdata`` slew of the earlier top, and it passed hold at TT.

Second run
----------

The run took 79 minutes at ``-j 4``, most of them in DRC, which ran on 483 of the die's 2,415 windows::

   OPEN  slack        33 of 36 items passed, 420 s
           fail setup/func/SS: -0.010824 ns (at least 0), egr0_req_valid[1] to u_slice0/egr_req_valid[1]; 37 of 13302 endpoints miss
           fail hold/func/FF: -0.022305 ns (at least 0), egr3_req_port[13] to u_slice3/egr_req_port[13]; 126 of 13334 endpoints miss
   PASS  rtl          7 of 7 items passed, 580 s
           note: not a full proof: 167 of 19119 compare points rest on 20000 random cycles (u_copy_count.cnt_count_q[2], ...)
   PASS  drc          3 of 3 items passed, 4750 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256
           note: 244579 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail mcr_slice: build/signoff/mcr_slice/report.json says OPEN
   SIGNOFF OPEN mcr_top (not signed off): 26 passed; open: ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The shift mode misses hold on the same endpoints.
``levels`` is open because the slice's own run is open on hold.
The 167 count registers that the RTL check settles by simulation alone are proved equal to the RTL by ``make equiv-top`` on the routed netlist.
The mutants survivors (6, 19 and 28) are those that the plan explains (section Mutants that no run kills).
``--record`` wrote the top's figures to runs/signoff.csv.

===========================  =============================
figure                       second run
===========================  =============================
verdict                      OPEN, 26 passed
setup, hold slack            -10.8 ps, -22.3 ps
power (workload, TT)         526.1 mW, 515.1 mW of it in
                             the slices and table macros
IR drop                      24.6% VDD, 33.8% VSS (open)
clock latency, skew          581 ps, 27.3 ps
lines, branches              100%, 100%
mutants, all and control     27 of 30, 20 of 20
placed cells, utilization    29,208, 45.8%
cells in all levels          172,731
===========================  =============================

Power and IR count the table macros by Liberty and the specification's 8 mW each, and the slices by their own run, so those figures are estimates.

.. image:: img/top_final.png

The picture is the routed top, with the four slices above and below the band of sixteen table macros.


Setup and hold
~~~~~~~~~~~~~~

Both misses are on the egress pass-throughs into the slices: setup at SS on 37 endpoints (-10.8 ps) and hold at FF on 126 (-22.3 ps).
The top times each slice by its timing view, so these figures differ from flat timing of the same layout (-14.7 ps and -13.8 ps, runs/top_slice_lead.rst), which is the better guide.

IR drop
~~~~~~~

The check puts each slice's whole current, about 120 mA, into the top's grid at one node at the slice's centre (the voltage file gives each slice one VDD terminal, on M1 at its centre), so the drop there reads 24.6% on VDD and 33.8% on VSS::

   OPEN  ir           0 of 2 items passed, 1329 s
           fail drop/VDD: 24.564 % (at most 2), 172 mV at u_slice3 (513.513, 26.643)
           fail drop/VSS: 33.781 % (at most 2), 236 mV at u_slice2 (168.585, 27.027)

A slice draws its current through eight M6 straps for each rail over its whole 335 um, which the top reaches from its M7 straps.
We list the item as a fault of the check's model of a hardened block, and no check of our own with the slices' current spread over their straps is written yet.
``make ir-sum`` adds the slice's 0.77% to the top's figure and fails.

Not run
-------

The first run's DRC, mutants, levels and record, which the second ran.
Any check on the top with the slices flat; the top is timed and checked with the slices' views and abstracts.
