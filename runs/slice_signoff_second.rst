Whole sign-off runs of the clean slice
======================================

We ran the sign-off command whole on the routed slice of commit ``85110ed``'s flow (runs/slice_route_clean.rst), three times, each with ``-j 4``.
The third run ended in SIGNOFF OPEN: 27 checks passed, and the one open check is slack, on hold at FF and TT into the egress request registers, which stands in signoff/pending.

Runs
----

=============================================  ======  ==========================================================
run                                            time    verdict
=============================================  ======  ==========================================================
slice before the port buffers (``51256cd``)    26 min  FAIL: electrical (two input ports feed gates), and rows
                                                       for routing, DRC, LVS and setup that no longer failed
slice with the port buffers, ``--record``      25 min  FAIL: the same stale rows, and hold at TT not yet listed
the same slice, against the new rows           24 min  OPEN: slack
=============================================  ======  ==========================================================

The first run found a fault that the flow had not caught::

   FAIL  electrical   12 of 13 items passed, 739 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: egr_req_valid[5], job_valid

Timing repair after the global route had taken out those two ports' buffers.
The ECO stage now puts a buffer back on every input port that feeds a gate, 14 in this slice, and the second run passed electrical.
The second run wrote the figures to runs/signoff.csv, and the third compared them (``record``, 18 of 18 items).

Result
------

The third run's items that were not plain passes::

   OPEN  slack        32 of 36 items passed, 778 s
           fail hold/func/FF: -0.016456 ns (at least 0), egr_req_port[6] to g_bank[2].u_bank.request_port[0]$_DFF_P_/D; 31 of 13706 endpoints miss
           fail hold/func/TT: -0.005365 ns (at least 0), egr_req_port[6] to g_bank[2].u_bank.request_port[0]$_DFF_P_/D; 12 of 13706 endpoints miss
   PASS  drc          3 of 3 items passed, 1178 s
           note: the deck ran on 36 of the die's 170 windows; --seed draws others
           note: 20322 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1415 s
           note: survivor 10 (all), survivor 92 (control), survivor 99 (control)
   SIGNOFF OPEN mcr_slice (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The shift mode misses on the same endpoints.

=========================  ====================  ============================
figure                     first whole run       third run
=========================  ====================  ============================
verdict                    FAIL, 16 passed       OPEN, 27 passed
setup slack                -20.0 ps              +4.2 ps
hold slack                 -12.4 ps              -16.5 ps (FF), -5.4 ps (TT)
router violations          2,739                 0
DRC, LVS                   fail, 185 shorts      pass
power (workload, TT)       not run               84.4 mW, 72.4 mW of it macros
IR drop                    not run               0.77% (5.4 mV) of 1.0%
clock latency, skew        --                    262 ps, 28.5 ps
lines, branches            not run               100%, 100%
mutants, all and control   not run               29 of 30, 18 of 20
placed cells, utilization  46,198, 65%           46,649, 65.4%
=========================  ====================  ============================

Paths through the queue macros rest on their typical-only views, and power and IR count those macros by Liberty and the specification's 3 mW each, so those figures are estimates.
The three survivors are explained in the plan (section Mutants that no run kills).

Hold
----

The 31 ends at FF are the request registers of the eight banks behind ``egr_req_valid`` and ``egr_req_port``.
Their window is 75% of the cycle outside the slice for setup and a change 20 ps ahead of the slice's mean clock for hold.
Hold repair pads them at FF until setup at SS stops it, and about 16 ps are left.
Flat timing (runs/top_slice_lead.rst) puts the slices' registers 1 to 3 ps late at FF against the top's, so the 20 ps allowance is larger than the top needs, and the rebudget can narrow it.

.. image:: img/slice_final.png

The picture is the routed slice, with the queue macros closed up at the two ends and the lanes and crossbar between them.

Not run
-------

The DRC deck ran on a sample of 36 of 170 windows, as the command does; no other seed was drawn.
The fast and slow corners of power and IR were not run.
