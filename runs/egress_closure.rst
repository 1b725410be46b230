Closing the egress interface at both levels
============================================

After the first full pass both levels missed on the egress pass-throughs: the slice held 16.5 ps short at FF on its request inputs, and the top missed setup by 10.8 ps at SS and hold by 22.3 ps at FF (runs/slice_signoff_second.rst, runs/top_signoff_first.rst).
Five rebuilds of both levels (``e1`` to ``e5`` below, each from synthesis, on the flow of the commit named in the table) took every flow and flat figure to zero or above, except one flat setup endpoint at -0.4 ps.
The budgets are still the first set.

Causes and fixes
----------------

* **Clock pads.** The top delayed its registers behind a chain of LVT buffers to lead the slices' pins by the slices' insertion, while the slices' own trees are SLVT.
  LVT slows more from FF to SS, so the lead that matched at SS fell short at FF, and the top added 20 ps of margin for it.
  The slices' registers then sat 21 to 27 ps early at SS and 13 ps late at FF.
  Both levels now build their pads from ``BUFx2_ASAP7_75t_SL`` and the margin is 0 (``e1``).
* **Reference pin.** Every stage read its constraints right after loading the database, before any parasitics, and the port budgets count from the register that sits nearest the mean arrival at that moment.
  Once routed, that register was up to 20 ps off the mean, so the route stage's repair saw the egress outputs short of hold (three buffers on each, 90 ps at SS) and the request inputs long on hold.
  The route and ECO stages now read the constraints again once the wires are estimated or extracted (``e2``, commit ``7011739``).
  The slice then held its request inputs and missed setup on them by 31 ps, because the route stage's estimate had asked for 17 ps more hold than extraction showed.
* **Repair on the routed database.** The ECO stage now repairs setup and hold on the extracted routed database (``e3``), which took the slice to +0.0 / -5.5 ps and the top to +0.1 / -1.8 ps.
* **Request registers.** The request inputs go straight to their registers, which sat late in the slice's tree (up to 27 ps after the mean at FF), so their hold buffers had to fit between the 75% budget at SS and the -20 ps allowance at FF.
  With a buffer chain 2.0 to 2.5 times slower at SS than at FF, that window was about 10 ps wide.
  The 32 request registers now hang on a branch of their own, padded to lead the other registers by 20 ps at SS (``early_registers``), which left hold 4.9 ps short with 22 ps of setup to spare (``e4``).
  The branch led by 27 ps at SS but only 1 ps at FF, since its wire speeds up less than the register tree's cells.
  The top's egress port buffers became SLVT as well.
* **Last hold buffers.** Hold repair stops where it cannot also keep its 10 ps margin, and left those 16 request inputs short.
  The ECO stage now puts one ``BUFx2_ASAP7_75t_SL`` at the data pin of every endpoint still short of hold, where its setup slack at SS is at least 17 ps (``e5``, commit ``c0bd958``).

Results
-------

Timing is from each level's ECO report after routing, with SS and FF loaded together, and from ``make flat-timing`` on both routed levels.
"Slices late" is the slices' mean register arrival less the top's in the flat run (the top's clock report for ``e2``, which had no flat run).

===================================  ==============  ==============  ==============  ===============  ===============
run                                  slice (ps)      top (ps)        flat (ps)       slices late, SS  slices late, FF
===================================  ==============  ==============  ==============  ===============  ===============
first full pass (``b01678e``)        +4.6 / -17.8    -15.3 / -13.9   -14.7 / -13.8   -27 to -21       12.7 to 13.7
``e1`` SLVT pads, no margin          -7.3 / -17.3    -6.9 / -9.3     -10.0 / -10.6   -6.6 to +4.0     13.3 to 17.9
``e2`` reference pin read again      -31.2 / +1.4    -22.8 / +7.3    --              -21.9 to -18.7   -2.1 to 0.4
``e3`` repair on the routed database +0.0 / -5.5     +0.1 / -1.8     +0.6 / -2.0     -8.9 to 0.0      13.7 to 16.6
``e4`` early request registers       +0.3 / -4.9     +1.2 / +6.5     +1.0 / +6.9     -13.5 to -6.8    3.5 to 6.0
``e5`` last hold buffers             +0.3 / +0.1     +0.1 / +3.9     -0.4 / +2.7     -8.4 to -2.2     7.2 to 9.1
===================================  ==============  ==============  ==============  ===============  ===============

Each cell gives setup at SS and hold at FF.
Between ``e1`` and ``e2`` the offsets moved by about 15 ps with no change to the clock, only to the route stage's repair, so a single build says little about the offset to a few ps.

The worst slice path of ``e4`` shows the window after the early branch::

   egr_req_port[17] -> g_bank[5].u_bank.request_port[2]
   SS max: input external delay 681.75, two hold buffers 87.4, arrival 1069.38, required 1091.75, slack 22.37
   FF min: input external delay -20.00, two hold buffers 36.2, arrival 174.70, required 179.60, slack -4.90

The last flat miss of ``e5`` is one request input of ``u_slice2``, whose ECO hold buffer took its setup::

   worst setup -0.36 egr2_req_port[5] u_slice2/g_bank[1].u_bank.request_port[2]$_DFF_P_/D

Clock figures of ``e5``
-----------------------

==============================  ========  ========
measured                        SS (ps)   FF (ps)
==============================  ========  ========
slice insertion, no driver      257.2     161.5
top registers (mean)            561.9     357.6
slice pin lead                  264 to 270  155 to 157
request registers' lead         27        1
==============================  ========  ========

Whole sign-off run of the slice
-------------------------------

The slice of ``e5`` (commit ``c0bd958``'s flow) had a whole sign-off run, with 28 checks passed and slack failing::

   fail hold/func/FF: -0.003869 ns (at least 0), egr_req_port[13] to g_bank[4].u_bank.request_port[1]$_DFF_P_/D; 9 of 13706 endpoints miss, by 0.0233 ns in all
   fail pending/hold/func/TT: nothing fails under the pending row mcr_slice:slack:hold/func/TT: remove the row

Setup at SS passed by 0.3 ps, and the die area, IR drop, DRC, equivalence, coverage and mutants all passed.
The sign-off extraction reads these request inputs up to 4 ps worse at FF than the flow's, and the ECO stage gave its last hold buffers only to endpoints that the flow read below zero.
The TT rows were taken out of the pending list.
No whole run of the top on this build was made in the session.

Two further builds were tried and did not land.
``e6`` gave the last hold buffers to every endpoint within 5 ps of a miss, which left the slice at -0.8 / +0.9 ps, while the top's offsets moved to +6 to +11 ps late at SS and its setup to -10.2 ps, with no change to its clock settings.
``e7`` swapped the request registers to SLVT flops (10 ps less setup at SS for 1 ps more hold at FF) and trimmed the slices' lead in the top's ECO stage with pads, and stopped on a settings error before it gave a figure.

What stays open
---------------

* The slice's insertion is 257 ps at SS against the plan's 150 ps, and the top's registers sit at 562 ps.
  Five percent of OCV on each side of the egress interface costs about 55 ps at SS, more than any miss above, and no designed trunk or spine was built.
* The flat run measures every egress port and most band inputs over the first budgets (``flat_budget`` in the pending list), while the flat slack is within a fraction of a picosecond of zero.
  The slice's own checks leave no room to take those shares into a second set, so the rebudget was not made.
