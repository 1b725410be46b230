The top on the clean slice, with a new slice clock lead
=======================================================

The first routed top missed setup by 41.9 ps and hold by 41.1 ps on its egress pass-throughs (runs/top_clock_route.rst), and the first flat timing found the slices' registers 44 ps ahead of the top's at SS (runs/flat_timing_first.rst).
We rebuilt the top on the clean slice of runs/slice_route_clean.rst with three changes, and the misses fell to 6.8 ps of setup and 4.2 ps of hold, then rose to 26.0 and 15.9 ps with the slice's port buffers, and ended at 15.3 and 13.9 ps in the final build with the new scan chain order.

Causes and fixes
----------------

* The top led each slice clock pin by the slice's insertion from the slice's own routed clock report, 278.1 ps at SS.
  That report times the slice with the driving cell that the slice's constraints put on ``clk``, which adds about 20 ps that the top's tree does not see.
  The abstract stage now measures the insertion in each corner's session, without the port drivers, as it writes that corner's view (241.6 ps at SS, 184.4 at TT, 153.7 at FF for this slice), and the top reads that figure.
* With the driver taken out, the slices' registers came out 11 ps late at SS and 30 to 35 ps late at FF, against the 20 ps allowance.
  The top's slice branch runs about 280 um of wire, whose delay falls less than that of the slice's own buffers from SS to FF.
  The top now leads each slice pin by a further 20 ps (``block_lead_margin``).
* The netlist that the sign-off command writes from the top's DEF did not build, because each buffered egress output left the port's name on the net behind its buffer, and the buffers' bracketed names kept the extracted parasitics from matching (runs/ir_first.rst).
  The floorplan now keeps each port on a net of its own name and gives the buffers and their nets names without brackets.

Results
-------

Timing is from each run's own report after routing, with SS and FF loaded together, and from the flat timing of both routed levels for the last run.
"Slices late" is the slices' mean register arrival less the top's, as the flow's clock report gives it, which adds the slice's insertion to the arrival at its pin.

==================================  =============  ==============  ===============  ===============
run                                 WNS (ps)       hold (ps)       slices late, SS  slices late, FF
==================================  =============  ==============  ===============  ===============
first route (session before)        -41.9          -41.1           17 to 18         37 to 42
insertion without the driver        -12.5          -28.5           11 to 12         30 to 35
and 20 ps more lead, new port nets  -2.8           -7.4            -33 to -25       0.6 to 2.3
and the ECO stage                   -6.8           -4.2            -44 to -38       -3.3 to -2.7
the same, flat timing               -5.9           -5.7            -37 to -31       0.6 to 1.2
and the slice's port buffers        -26.0          -15.9           -36 to -32       -2.6 to -0.6
the same, flat timing               -17.6          -10.8           -30 to -26       1.3 to 3.4
and the new chain order, final      -15.3          -13.9           -34 to -27       8.8 to 9.8
the same, flat timing               -14.7          -13.8           -27 to -21       12.7 to 13.7
==================================  =============  ==============  ===============  ===============

The first row's figures come from the routed gate, one corner a session; the first flat run on that layout gave -42.7 ps and -8.0 ps.
Every remaining miss is on the egress pass-throughs: setup at SS on requests into the slices and on descriptors out of them, and hold at FF on requests into the slices.
The third and fourth builds differ in the slice's one ECO buffer, which changed its views and so the top's synthesis and tree, and the 12 ps that the SS offset moved between them shows the spread between such runs.
The last build puts back a buffer on 14 slice inputs where timing repair had left a port feeding a gate, which the slice's sign-off failed on two of them (``egr_req_valid[5]``, ``job_valid``).
That changed the slice's views a little, and the top that was built on them missed setup by 20 ps more, on 1,140 egress descriptor outputs in flat timing, with 2,264 more hold buffers (7,968 against 5,704); in both builds every one of the 1,312 egress outputs enters a hold buffer as it leaves its slice.
The egress outputs must hold at the top pin with no margin below the top's mean clock, and the slices' registers launch them at about that time at FF, so the top pads every one of them for FF and pays for it at SS.
How much it pads moves between builds, and that is what the rebudget has to settle.
The final build runs each top scan chain through the slices first and then the top's own flops (runs/top_signoff_first.rst), which changed the top's placement and tree once more; its slices' registers came out 13 ps late at FF, and the egress request inputs into them now hold 2 to 3 ps short of the 20 ps allowance in flat timing.

Every top routes with no marker; the ECO stage of the last two put back 54 and 50 input port buffers.

=======================  =========================  =========================  =========================
figure                   ECO stage build            slice port buffers         final top (``b01678e``)
=======================  =========================  =========================  =========================
cells placed             23,778 (10.5% SLVT)        23,947 (11.2% SLVT)        24,570 (10.7% SLVT)
cells routed             29,978, 3,949 um2          32,177, 4,098 um2          29,208, 3,855 um2
hold buffers             5,704                      7,968                      4,720
WNS after placement      +66.4 ps                   +48.7 ps                   +70.3 ps
WNS after the tree       +1.5 ps, hold -30.5 ps     +2.1 ps, hold -27.4 ps     -13.0 ps, hold -38.6 ps
registers, SS and FF     566.7 and 353.8 ps mean    566.3 and 356.2 ps mean    577.7 and 353.1 ps mean
=======================  =========================  =========================  =========================

Ports against the first budgets
-------------------------------

``make flat-timing`` on the final build (commit ``b01678e``) measures the share of the period that each slice port spends outside the slice, counted from the mean clock at that slice's registers, against the slice's first budgets (75% at the egress edge, 40% at the band edge, inputs held against a change 20 ps early).
Functional mode; setup at SS with the worst port's share and margin, hold at FF with the worst input's margin above the allowance.

=========  ================  =================  ================  ================  ===========  ==========
instance   egress in, SS     egress out, SS     band in, SS       band out, SS      egress in    band in
                                                                                    hold, FF     hold, FF
=========  ================  =================  ================  ================  ===========  ==========
u_slice0   81.0% (-54.9)     85.0% (-90.5)      61.1% (-191.8)    34.1% (+53.9)     -2.0         +34.0
u_slice1   81.6% (-60.2)     84.4% (-85.1)      59.4% (-176.5)    47.0% (-63.8)     -1.7         +63.9
u_slice2   81.0% (-54.1)     85.0% (-90.8)      54.8% (-134.1)    27.7% (+112.1)    -2.6         +39.5
u_slice3   81.5% (-59.6)     84.6% (-87.2)      56.7% (-152.1)    34.2% (+52.8)     -2.5         +63.2
=========  ================  =================  ================  ================  ===========  ==========

Every egress input, nearly every egress output and about half of the band inputs (``job_map``) are over their first budget at SS, and the egress outputs stay over at FF (79%).
At FF, 7 to 10 egress request inputs of each slice change up to 2.6 ps earlier than the 20 ps allowance, and ``job_credit`` of ``u_slice1`` is over its 40% at SS.
The band inputs still pass flat setup, since the slice's side of those paths is a pin register, so their share over the budget is time that the top's side takes; where the top's side spends it was not traced.
The rebudget starts from this table and from the first one in runs/flat_timing_first.rst.

The egress budgets give the strip between the top pin and the slice pin 10% of the period, and the slices' registers now sit 31 to 37 ps early at SS in flat timing, which the strip's setup pays.
The flat table against the budgets and the rebudget that it calls for are in runs/flat_timing_first.rst and the plan.

Not run
-------

Each configuration was built once; the spread of the slices' offset between runs is known only from the last two rows.
The lead margin was set once, from the second row, and not tuned.
