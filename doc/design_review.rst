Rothesay-MCR design review
==========================

The plan was reviewed before design work began, by reviewers who had no part in it and were given only the requirements and the plan.
Concrete cases were worked through it step by step, its budgets were recomputed, and only faults that could be shown with a failing case were reported.
The plan was then fixed.
Findings R1 to R12 come from that review.
D1 to D3 come from a second review of the fixed plan, and D4 and D5 were found while the interface specification was written.
C1 to C5 come from a review of the changed clock structure (the slice pins on the top's register tree, section Clock of the plan), given the requirements and the plan alone, after the build of commit ``1ff4363``'s flow.
T1 to T6 come from a review of the slice's smaller macro tap (sections Macro clock tap and Clock of the plan), given the requirements and the plan alone, after the build of commit ``94fa404``'s flow, whose figures their status gives.
T7 and T8 are corrections found at closure on the build of commit ``95a4e24``.
S1 to S7 come from a review of the spare cells (section Spare cells of the plan), given the requirements and the plan alone, on the first build with spares, and their status gives the build of release 1.1.
M1 to M4 were found while making release 1.2's change in metal alone, and their status gives the build of release 1.2.
N1 to N8 come from a review of release 1.3's changes to the slice (sections Job FIFO and dispatch and Crossbar and write staging of the plan), given the requirements and the plan alone, with a cycle model of the plan's rules written for the review, and their status gives the build of release 1.5.

The status column gives the state at the commit of this table, on the build of commit ``14442fc``'s flow unless a row names another.
Bench runs pass in the two-state and the four-state simulator, and the Murphi models are those of doc/model_check.rst.
D6 was found by the router's estimate after the first six-lane placement.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 13 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Credits are lost and the block hangs.
       In one cycle slice 2 dispatches a job from its FIFO and drops an arriving zero quarter, which owes two credits, but ``job_credit`` is one pulse.
       Eight such cycles leave the top without a credit for slice 2, and nothing issues again.
       Zero quarters are common for groups confined to one quarter.
     - high
     - Zero quarters enter the FIFO and are discarded at its head.
       There is at most one pop per cycle, and the slice pulses ``job_credit`` once per pop.
     - bench run ``quarter``, with every credit counter back to ``JOB_CREDITS`` at idle
     - passes in both simulators; the credit model of doc/model_check.rst finds no lost credit
   * - R2
     - Per-port order breaks when a lane is refilled.
       With two lanes, lane 0 (job J1) peels ports 5 and 4 and empties while bank 5's staging is full.
       It is refilled with J3 and becomes the youngest, J2 in lane 1 may now peel port 5, and a bank that ranks by lane age grants J2's copy of port 5 ahead of J1's.
     - high
     - A younger lane never peels a port that an older lane holds in its bitmap, and banks grant round robin.
       Each slot entry waits for the earlier entries of its port through its dependency mask (D2).
     - bench run ``refill``, checked by the per-port order scoreboard
     - passes in both simulators; the order model finds no order fault
   * - R3
     - A bubble at every refill.
       With two lanes and jobs that address all 64 ports, a lane that empties at one edge and reloads at the next takes 33 cycles for 64 copies, 3.88 copies per cycle instead of 4.
     - medium
     - A lane whose bitmap empties loads the FIFO head at the same edge.
     - lanes check, slice built with ``LANES`` at 2 and 3, two copies per lane per cycle
     - passes: 4.000 copies per cycle at 2 lanes, 6.000 at 3
   * - R4
     - The response stream loses or repeats beats.
       Beat A is shown in cycle t with ``rsp_ready`` high, but a registered ``rsp_ready`` reaches the response flop only at edge t+1, when the register must already have loaded.
       A is shown again, or with ``rsp_ready`` low a beat is skipped.
     - high
     - ``rsp_ready`` drives the response register's load enable directly, the one gate between a pin and its flop in the first plan, with about 470 ps after its 45% input delay.
     - bench run ``rsp_stall``, every beat once and in order
     - passes in both simulators
   * - R5
     - The non-empty flags are stale.
       Port 10 holds one descriptor and is requested in cycle t.
       The flag cannot fall before the request is registered and the count updated, and further requests in the next cycles return empty.
       With registers also at the top the lag would be five cycles.
     - medium
     - The egress ports pass through the top with one buffer and no register.
       The interface specification states the flag lag exactly (two cycles), and the scheduler counts its own request of the last cycle against the flag.
     - bench run ``flags``, each flag against the stated lag, and the ``EMPTY`` counter
     - passes in both simulators
   * - R6
     - A packet cut by reset turns bitmap beats into commands.
       A table write's header and two data beats arrive and the block alone is reset.
       After initialisation the sender goes on with data beats 2 and 3, whose bits 63 to 60 decode as an opcode, and a job made of bitmap bits sends a false pointer to the buffer manager.
       A lost header does the same.
     - high
     - A ``job_sop`` pin marks the first beat of every packet.
       After reset the decoder drops and counts every beat until a beat with ``job_sop``, and a data beat outside a table write is dropped and counted (refined by D3).
     - bench runs ``framing`` and ``reset``
     - passes in both simulators
   * - R7
     - One slow port or a held-off response stream stalls every port.
       Port 5 of slice 0 fills, and its next copy waits at the head of bank 5's staging.
       It blocks the seven other ports of that bank, then the lanes, the credits and all four slices, and register reads queue behind the stalled job.
     - medium
     - A bank grants a copy only if its port has room counting staged copies, so staging never blocks and only lanes holding a copy for the full port wait.
       The interface specification obliges the egress side to pull every port, including ports whose link is down, and states how a stall spreads.
       No bypass is added for configuration, because in-band configuration must keep its order with the jobs.
     - bench runs ``port_hold`` and ``rsp_stall``
     - passes in both simulators
   * - R8
     - The count and its run east do not fit one cycle.
       A 256-bit count is about 20 XOR levels, roughly 760 ps at SS, and with the clock to output, up to 590 um of wire to the east edge, setup and uncertainty the path needs about 1,130 ps against 909.
     - high
     - The count is pipelined, because its latency is free.
       Each bank group registers partial counts, and the final sum is registered at the east edge.
     - placed timing at SS on the count path
     - met after routing: the top's whole sign-off run of the build of commit ``8b3c968``'s flow passes setup at SS by 17.1 ps (runs/rebudget.rst)
   * - R9
     - The egress strip gets 45 ps.
       At 65% at the top pin and 70% at the slice pin, the top's port buffer, up to 10 um of wire and the clock offset between the slice's registers and the top's mean arrival share about 45 ps.
       A BUFx4 at SS with OCV nearly fills that, while the slice uses only about 140 ps of its 245.
     - high
     - The slice's first egress budget is 75% in and out, which gives the strip 91 ps and leaves the slice 200 ps.
     - flat timing of every egress port in the four instances at SS and FF
     - fixed: the top's ECO stage takes out the strips' hold buffers that the routed top no longer needs, and the second budget set gives the egress outputs 77%, so the strip has 12% (runs/rebudget.rst); with the slice pins on the top's register tree, flat timing of the build of commit ``1ff4363``'s flow puts the egress inputs at most at 74.7% and the outputs at 75.6%, every slice port within the second set (runs/clock_tree_shared.rst)
   * - R10
     - The IR split cannot close as planned.
       Sixteen table macros at 8 mW put about 2.3 W/mm2 on the macro row, and with one feed point per bump the top alone was estimated at about 4% of drop against its 2.0%.
       Each queue bank (3 mW on 281 um2) was estimated at about 1.3% inside the slice against 1.0%.
     - high
     - Each bump is a 16 um pad, modelled as feed points on the M9 straps under it.
       Extra straps run over the table macros and a denser M5 grid over each queue bank.
       The split between the levels is set once from the first IR runs, with the sum kept at 3%.
     - sign-off's IR check at both levels at the first full pass, with the project's sum of the two
     - fixed in the project's own check: the slice drops 0.53% of its 1.0%, and with M7 straps at the core pitch, dense M8 and M9 meshes and seven bump rows a rail the top drops 1.73% on VDD and 1.89% on VSS with each slice's current spread over its pins (``make ir-top``, runs/ir_top_own.rst); the split stays 1.0% and 2.0%; the sign-off command's IR check puts each slice's current at one node and stays pending
   * - R11
     - Clock compensation holds at one corner only.
       With about 300 ps of slice insertion and about 230 ps of trunk to slice 1, the top pads its registers to about 530 ps.
       At FF buffers speed up to about 0.56 of their delay but wire does not, so the slices' registers land 20 to 48 ps late.
       Hold on the quarter register into ``job_map`` then fails by about 19 ps on some 190 inputs a slice, differently for each instance.
     - high
     - The slice's tree is short (about 150 ps at SS), the top's offset is built from cells so that it tracks, and the residue at FF (about 20 ps) is carried as a hold allowance in the band-side budgets.
     - flat hold at FF in the four instances
     - partly fixed: the slice's tree is 180 ps at SS, longer than planned, after its queue macros' lead came down from 100 to 30 ps, which took out 66 ps of pads (runs/slice_clock_lead.rst); the slice pins are sinks of the top's register tree, which leads each by the slice's insertion from its timing view, and the top's ECO stage sizes the pad nearest each pin to bring each slice into -6 to +3 ps of the top's at SS; in flat timing of that build the slices run 0.1 ps early to 4.9 ps late at SS and 6.3 to 10.0 ps early at FF, and flat hold at FF passes by 11.5 ps (3.2 ps on the build of commit ``1ff4363``'s flow, runs/clock_tree_shared.rst)
   * - R12
     - The size ceiling does not protect the machine.
       The ``cells`` ceiling of twice the estimate lets a synthesized slice pass that sign-off on this machine cannot hold (about 110,000 cells in one level).
       The requirements also count cells as placed, and scan, repair and hold buffers add 8 to 24%.
     - medium
     - The ceilings stay.
       The plan adds the rule that the synthesized slice stays below 110,000 cells, and sets ``LANES`` from the first placed count.
     - cell counts at first synthesis and first placement, recorded in runs/
     - recorded in runs/slice_lanes.rst: 39,460 synthesized and 43,166 placed cells at ``LANES`` = 6
   * - D1
     - Macro clocks tapped late make hold worse.
       At FF a flop launches at 36 ps.
       A macro clocked 50 ps late needs its input held until 50 + 50 + 8 = 108 ps, and hold misses by about 72 ps before OCV, against 22 ps with no offset, on each of 8,864 macro inputs.
       The first review's remedy had tapped the macro clocks late.
     - high
     - Macro clock pins are tapped 40 to 60 ps earlier than the flops that drive them, sized at FF to cover the 22 ps with derates and OCV, and built in the clock-tree stage.
       The cost is macro-input setup at SS, where the address paths have room (about 350 ps of logic in 909), and the read outputs gain the same time.
     - flat hold at FF in the four instances
     - fixed: the macros lead by 52 to 57 ps at FF in the final slice, and no macro input is among the flat hold misses at FF
   * - D2
     - The slot term in eligibility halves the rate.
       One group with one port in each bank is repeated in every cycle.
       Under the rule that a bit is eligible only if its port is in no lane's slot, lane B cannot peel ports 7 and 6 in the cycle in which lane A's slot drains them.
       Each port gets a copy only every other cycle, and the slice writes 4 copies per cycle instead of 8.
     - high
     - Eligibility has no slot term.
       Each slot entry records, when it is loaded, the other slot entries that hold the same port and are not granted in that cycle, and it is blocked until they have drained.
       A younger lane still cannot peel a port that an older lane holds in its bitmap, so two copies of one port are never loaded in one cycle and per-port order holds.
     - bench run ``repeat_group`` (at least 8 copies per slice per cycle), with ``refill`` for the order
     - passes: 8.000 copies per slice per cycle; the order model finds no order fault
   * - D3
     - A job after a cut table write can be lost.
       The traffic manager is reset after a table write's header and two data beats and then sends a job with ``job_sop``.
       Under the wording that the decoder drops beats until the next ``job_sop``, the job could be discarded as the beat that does not fit.
     - medium
     - A beat with ``job_sop`` always starts a new packet.
       A table write in progress is discarded without a table write and counted in ``DROP_PKTS`` and ``DROP_BEATS``.
     - bench run ``framing``, with ``job_sop`` at every beat position of a table write
     - passes in both simulators
   * - D4
     - ``job_ready`` is high in the top's first reset cycle.
       The reset is registered once at the west edge, so the top is in reset one cycle after ``rst_n`` falls, and a registered ``job_ready`` is still high in that cycle.
       A beat could then be accepted while the logic behind the port is in reset.
     - medium
     - ``rst_n`` gates the input of the ``job_ready`` register, the second gate between a pin and a flop besides ``rsp_ready``.
     - bench run ``reset``, ``job_ready`` low from the cycle after ``rst_n`` falls
     - passes in both simulators
   * - D5
     - Egress requests are answered during initialisation.
       If the slices left reset with the top, a request during the 256 cycles of table initialisation would get an empty response and be counted in ``EMPTY``, against the rule that such requests get no response, and the first access after reset would have no defined cycle.
     - medium
     - The slices are held in reset until the initialisation ends, and ``job_ready`` first rises in the cycle in which they leave reset.
     - bench run ``reset``, with a beat and an egress request in the first cycle in which ``job_ready`` is high
     - passes in both simulators

   * - D6
     - The lanes do not route between banks spaced an eighth apart.
       With a queue bank in every eighth of the slice, the lanes, job FIFO and crossbar spill over the two inner macros, which block M1 to M4 over 33.6 of the slice's 42 um.
       About 1,480 nets cross a macro, and the router's estimate after placement was 7,039 gcell edges short of tracks.
     - medium
     - The banks close up at the two ends of the slice, each with 12 um of its own logic beside its macro, and the middle is left to the lanes.
       The estimate is then short of no edge.
       Each bank's egress pins stay over its own bank, in the banks' order.
     - router's estimate after placement; the floorplan check's rule on egress pins over banks
     - fixed: with routability-driven placement and the banks on a common track pitch, the detailed route ends with no marker (runs/slice_route_clean.rst)
   * - C1
     - The shared tree takes no variation off the egress pass-throughs.
       An egress input's path starts at a top port whose delay counts from a top register as reference pin, and the timer shares no clock path between that pin and the slice, so 5% still falls on about 585 ps of the slice's capture clock, 2 ps more than with the branches of their own.
     - high
     - No change to the structure. The egress ports gain from the offset, which the plan now states.
       Registering the egress signals at the top was not taken up, because it changes the interface's latency after RTL freeze.
     - flat timing of every egress port in the four instances at SS and FF
     - passes on the build of commit ``1ff4363``'s flow (egress inputs at most 74.7%, outputs 75.6%, runs/clock_tree_shared.rst) and on the build with the slice's macro lead of 30 ps (74.8% and 74.3%, runs/slice_clock_lead.rst), where 64 ps less of the slice's capture clock carries variation; the 76.6% that the case worked from was the earlier build's
   * - C2
     - The ECO stage places each slice with an insertion 6 ps short.
       It adds the abstract's insertion, measured without a clock driver, to the pin's arrival, so the window of -6 to +3 ps at SS is about 0 to +9 ps in place, and no step checks a slice's offset against the window after the stage's last route.
     - medium
     - The window is set 6 ps below the offsets at which flat timing met every budget, and the settings say so.
       The gate is flat timing, which measures the insertion in place and fails on any port over its budget and on any negative slack.
     - ``make flat-timing`` in CI, after the ECO stage's route
     - flat timing reads the slices at +3.6 to +10.2 ps at SS on the build of commit ``1ff4363``'s flow and at -0.1 to +4.9 ps with the slice's macro lead of 30 ps, and passes with no port over on both; the offset itself is reported, not judged
   * - C3
     - The plan had the direction of the egress outputs' hold backwards.
       An early slice launches its egress outputs earlier against the top's capture, so it costs them hold at FF, and a late one costs them setup at SS.
       The offset also moves between corners, since the slice's insertion scales by 0.625 from SS to FF and the top's tree by 0.664.
     - medium
     - The plan, the integration notes and the top's settings now give the four limits the right way round.
       Flat timing times the egress outputs' hold at FF like every other path.
     - flat hold at FF in the four instances
     - fixed in the text; the worst flat hold of the build of commit ``1ff4363``'s flow is an egress output of slice 0 at +3.2 ps, where the slice runs 4.8 ps early at FF, and with the slice's macro lead of 30 ps an egress output of slice 2 at +11.5 ps, where the slice runs 10.0 ps early
   * - C4
     - The window takes time from the egress inputs.
       Pulling a slice from +10.2 ps down to +3 ps, as the flat figures read it, costs its egress inputs up to 7.2 ps of setup at SS, while at FF the slices sit at -9.1 to +0.6 ps and use little of the 20 ps allowance.
     - medium
     - No change. A target for each slice from flat slack at both corners was not built.
     - flat timing of every egress port in the four instances at SS and FF
     - open as a margin: the egress inputs keep 2.9 to 4.4 ps within 75% on the build of commit ``1ff4363``'s flow, and 2.3 to 9.0 ps with the slice's macro lead of 30 ps, where the least margin beyond the hold allowance is 2.0 ps
   * - C5
     - The window is wider than the budgets' margins.
       Every egress share moves one for one with a slice's offset, the window spans 9 ps, and the second set, which cannot be set again, was derived on the branches of their own with 4 to 5 ps of margin.
     - medium
     - No change to the set. ``flat_budget`` is off the pending list, so a build whose offsets land where a port is over its budget fails flat timing in CI.
     - ``make flat-timing`` in CI
     - passes on the build of commit ``1ff4363``'s flow and on the build with the slice's macro lead of 30 ps; a later routing that moves an offset is caught there, not prevented
   * - T1
     - The derivation of the macro tap no longer describes the slice.
       By the plan's own table a tap of 14.5 to 17.1 ps at FF leaves the shortest queue macro inputs a few picoseconds short of their hold, and the text still says that buffering the inputs would cost thousands of cells.
       The trade that the slice makes is not stated.
     - medium
     - The plan keeps the table and its sizing for the table macros, and says that the slice sets its tap under the lead of its unpadded tree and lets hold repair buffer the inputs left short, trading those buffers for 66 ps of padding on every register.
     - hold at the macro inputs of the routed slice at SS, TT and FF
     - fixed in the text; the inputs hold by 20.5 ps at FF after repair, with 117 hold buffers on 51 of the 1,152 inputs (19 on 19 before), and the slice has 332 fewer hold buffers in all (runs/slice_clock_lead.rst)
   * - T2
     - Macro hold now rests on repair against a typical-only view.
       The plan does not say whether the 10% derate reaches the macros' hold check or only their delay arcs, and gives no margin after repair; nor does it say how TT compares.
     - medium
     - The constraints of both levels grow the macros' setup and hold checks by 10% as well, from the clock-tree stage on and at sign-off; synthesis and placement read them as the view gives them. The plan gives the margins at SS, TT and FF.
     - a timing session of the routed slice per corner with the constraints, and whole sign-off runs of both levels (runs/check_derate.rst)
     - fixed; on the build of commit ``95a4e24`` the queue macro inputs hold by 20.9 ps at FF and 49.7 ps at TT with the checks grown, and the table macro inputs by 38.4 ps at FF
   * - T3
     - The read data loses the time that the old tap gave it, and hold buffers at the macro inputs cost setup at SS, but the plan gives no slack for either.
     - low
     - The plan gives the setup at SS of the read data and of each group of macro inputs.
     - the same sessions at SS
     - measured: read data into a register +523.2 ps, the write mask +158.5 ps, the read address +283.5 ps at SS
   * - T4
     - The slices' offset against the top moved, and the plan gives no port figures for the new build.
       The stage's counting of the abstract's insertion, said to be 6 ps short, is now 2.3 ps short.
     - medium
     - The record, the plan and the integration notes give the flat figures of every port group for the build, and the abstract's shortfall as measured.
     - ``make flat-timing`` in the four instances at SS and FF, in both modes
     - passes: every slice port within the second set (egress inputs 74.8%, outputs 74.3%), flat hold +11.5 ps at FF, and each egress input's window about 6 ps wider; the 76.6% that the case worked from was an older build's, in a paragraph now brought up to date
   * - T5
     - The macros' arrival does not add up: registers at 180 ps less a 30 ps tap put the macros near 150 ps, while the plan says the branch cannot reach them much under 170 ps.
       The skew between each bank's ``rclk`` and ``wclk`` and the stage's aim for the tap are not given.
     - low
     - The plan gives both arrivals as the clock-tree stage measures them, with the port's driver (registers 216.7 ps, macros 182.8 ps), against the abstract's 179.6 ps without it, and the ``rclk`` to ``wclk`` skew.
     - ``make clock-check``, which reports the lead at every macro clock pin
     - fixed in the text; the lead is 31.5 to 36.8 ps at SS and 14.5 to 17.1 ps at FF, and each bank's two clock pins arrive within 0.4 ps of each other
   * - T6
     - The top's 100 ps tap for the table macros is asserted but not shown for the new build, whose registers see the clock 64 ps sooner.
     - low
     - The plan gives the routed lead and the table macros' worst input hold.
     - ``make clock-check`` and a timing session of the routed top at FF
     - measured: lead 91.2 to 94.1 ps at SS and 69.7 to 71.4 ps at FF, table macro inputs hold by 43.8 ps at FF (38.8 ps with the checks grown)
   * - T7
     - The plan gives 150 ps of slice insertion at SS (102 ps at FF), and four attempts on the builds up to commit ``95a4e24`` ended at 182 ps.
       The clock table no longer describes the layout that the top's offset is built for.
     - low
     - The clock table gives the measured insertion in place of the estimate, and the plan names what holds it: the queue macros' branch with its 30 ps lead, and seven levels of the register tree under 56 clock gates.
       This corrects a planned figure, not a target.
     - the abstract stage's clock report at each corner, ``make clock-check``
     - fixed in the text; 177.4 ps at SS and 115.1 ps at FF on the build of release 1.1 (181.5 and 116.9 ps on the build of commit ``95a4e24``)
   * - T8
     - The top's register skew at SS rose from 31.4 to 46.2 ps on the build of commit ``95a4e24``, from 404 registers above ``u_slice3`` that see the clock 24 ps before the mean.
     - low
     - Traced: the tree is balanced on the placement's M5 estimate of clock wire, the routed wire is faster by 0.168 ps an um of clock path, and that branch detours to the slice's pads.
       Estimating on M6 or M7, or padding early branches in the ECO stage, took the skew to 20 to 32 ps for 13 to 19 ps of the top's setup slack, so the skew stands, recorded in the plan.
     - ``make clock-check``, flat timing and sign-off at both corners
     - recorded; 21.1 ps at SS on the build of release 1.1 (47.8 ps on a build with the first spares), met by flat timing and sign-off
   * - S1
     - A change repeated over every slot entry or port, such as one more term in each of a lane's 22 dependency-mask bits, needs 132 gates in the slice, more than the 80 logic cells of all ten clusters in its middle.
     - high
     - The plan states that such a change is not one for metal alone; the clusters serve changes of a few gates.
     - none; a limit of the method
     - fixed in the text
   * - S2
     - An RVT spare gate on the peel loop or the crossbar's grants, which set the period and are mostly SLVT, costs about 16 ps more at SS than an SLVT one (``NAND2x1``, 49.5 against 33.4 ps).
     - high
     - The clusters by the six lanes and the crossbar have SLVT gates; flops and ties stay RVT, with the same footprints.
     - ``make spare-table`` and the routed netlist
     - fixed; 8 clusters, 104 SLVT gates in the slice
   * - S3
     - The egress request clusters could take the rows of the request pin registers, whose input window keeps a few ps.
     - medium
     - Clusters keep clear of the register strips' regions, so they stand below the strips, and flat timing judges the release in all four contexts.
     - ``make flat-timing``, sign-off ``timing``
     - see the release's figures in runs/spares.rst
   * - S4
     - The top's west end, with the ingress, issue and response logic and the readies, has only the decoder's cluster; the nearest grid clusters are about 213 um from the west pins.
     - medium
     - The ingress and issue logic and the response FIFO get a cluster each.
     - ``make spare-table``
     - fixed; 24 clusters at the top
   * - S5
     - Nothing shows that the clusters end near their units after the final placement, and the register strips' regions are not defined.
     - low
     - The spare table gives the distance from each unit's registers to the nearest spare of each kind on the routed DEF, and the plan defines the strips.
     - ``make spare-table`` in CI
     - fixed; tables in runs/
   * - S6
     - The flops have only QN, a used flop's output also drives the next scan input, a change cannot add hold buffers, and the flops are not dont_touch.
     - low
     - The plan states the inverted storage, the stitch, the hold check before a change, and that the flops keep their masters (no timed path starts at them in the functional mode).
     - the routed netlists
     - fixed in the text; every spare flop keeps ``SDFHx1_ASAP7_75t_R``
   * - S7
     - The slice's utilization with the spares, the tie loads (15 pins on ``TIELOx1``, not about a dozen) and the reason for cells that serve no function now are not given.
     - low
     - The plan gives the utilization with the spares, the tie loads and the reason for the spares.
     - floorplan check
     - fixed in the text; 61.6% with the spares against 62% +-3 points
   * - M1
     - A metal-only change cannot keep M1 as ``frozen`` counts it: every pin that it rewires takes a new V1 cut, whose enclosure lies on M1, and the spares' output pins have no via yet.
     - medium
     - M1 is left out of the kept layers, and the plan says why; no M1 wire is drawn. A new base layout could bring the spare pins up to M2.
     - sign-off ``frozen``, and a trial with M1 listed
     - recorded; M7 to M9 kept in the slice, M8 and M9 at the top
   * - M2
     - The top's drop change finds its point by the netlist's structure, an OR gate that serves the drop counts alone and shares the register-write term with the issue register's D gate, which another synthesis may not give.
     - medium
     - The script stops unless exactly one such gate is found, and equivalence with the revised RTL proves the result at both levels.
     - ``make eco-equiv``, sign-off ``equiv`` and ``rtl``
     - recorded; holds on release 1.1's netlist
   * - M3
     - Adding one to the drop counts at their registers' D needs three XORs, and the decoder's cluster has one: the first form of the change took a second cluster 91 um away and missed setup by 344 ps at SS.
     - high
     - The change masks the decode's register-write term instead, with three spares of the decoder's cluster, on a path with time to spare.
     - the change's own timing at SS and FF, sign-off ``slack``
     - fixed; the new paths keep 72.0 ps of setup and 90.7 ps of hold
   * - M4
     - The sign-off command's mutant draw put none of its 50 mutants on the changed lines.
     - medium
     - A list of 21 mutants of exactly those lines runs the bench in a patched copy for each, and fails on a survivor.
     - ``make eco-mutants``, outside CI
     - fixed; 21 of 21 killed

   * - N1
     - With local port 9 full, a job {10, 9, 2} peels 10 and 9; the copy for 9 never leaves the slot, so the lane keeps 2 in its bitmap, which masks port 2 in every younger lane. A job {3, 2} without port 9 stops, and five such jobs stop the slice.
     - high
     - A lane peels no copy without room. A registered peel map holds every ample port, and any other port with room only while no slot entry waits for a port of its bank that is not ample, at most every other cycle. A port outside the map is held back like an older lane's port, so a full port stays in the bitmap and the lane peels the rest of its job. Every copy in a slot then has room, so the crossbar drops its room check and a lane is free as its bitmap drains (plan, section Peel map).
     - bench ``port_hold`` and the lanes check: jobs {21, 20, 14} and {45, 20, 14, 1} against full port 20, {21, 20, 12, 2} against full ports 20 and 12, {61, 51, 43, 42, 37, 29, 10} against full port 42, and the room race
     - fixed; every later job is taken and its copies written at 2, 3 and 6 lanes
   * - N2
     - One job to all 64 ports of a slice followed by five jobs to its ports 0 to 7: the small jobs wait for the large job's copies of ports 0 to 7, which it peels last, and the slice writes 3.25 copies per cycle at six lanes, although every job has the same number of ports in each bank.
     - medium
     - None while a lane peels its highest ports first and per-port order holds. The specification states the bound instead of a rate for every bank-balanced sequence.
     - probe of the rule, specification section Copies and per-port order; the lanes check's nested mix
     - recorded; the nested mix misses at two and three lanes (3.60 and 5.33)
   * - N3
     - A period-8 sequence of one port a bank at five lanes: every 6 cycles a bank meets three requesters, the lane that would empty its bitmap loses the grant, no job is popped, and the slice writes 7.11 copies per cycle. Fresh random jobs of two ports a bank give 7.97 to 7.98 at six lanes.
     - medium
     - Three grants a bank bring both to 8.000 in the probe, but add 720 um2 to the synthesized slice, about 68% utilization in the outline that the die area allows. Not taken; two grants stay from four lanes on.
     - probe of the rule
     - open; listed in signoff/pending
   * - N4
     - Three lanes, four jobs of three ports a bank: with four staged entries a bank's room after the pop is one when a lane's pair meets there, and the lane loses the cycle (5.878 copies per cycle).
     - low
     - Eight entries below four lanes, where their area does not count.
     - lanes check, random mixes of one to four ports a bank
     - fixed; 6.000 at three lanes
   * - N5
     - With fewer than four requesters a bank's front and back picks coincide; if each pick took its own staging way, one copy would be pushed twice and the queue would hold a descriptor that no count covers.
     - low
     - A pick that repeats an earlier one is dropped, so the pushes are as many as the grant vector's bits, and the plan says so.
     - lanes check input B (three requesters at one bank), bench scoreboards of every copy
     - fixed
   * - N6
     - The note on slice mutant 99 says the staging fill never passes 3, which the room after the pop no longer holds.
     - low
     - The survivors are drawn again on the changed RTL and the note goes with the old FIFO.
     - sign-off ``mutants``
     - fixed
   * - N7
     - The slice's staging grows by half, and at 62% of its old rows the cells no longer fit; a taller outline would pass 14,500 um2 of die.
     - medium
     - The outline is held to the die area, one row group taller (335 x 43.20 um, 14,472 um2), and the rows run fuller than 62%.
     - floorplan check, sign-off ``goals``
     - fixed; 62.7% after placement on release 1.5's build, within the floorplan check's band of 62% +-3 points
   * - N8
     - If early free came from a lookup of the peeled ports on the find's result, the path from the find through the free lane to the FIFO pop would pass the peel loop that sets the period.
     - low
     - Free comes from the bitmap and the registered peel map, both registers.
     - sign-off ``slack``
     - fixed

Smaller points were taken into the plan without a row of their own.
The review of the clock structure also asked whether the ECO stage's pads converge once the stage routes again (flat timing after the route judges the result), whether the slew at a slice pin stays within the clock limit after its pad is resized (``make clock-check`` measures every slice pin, at most 55.8 ps at the top on the build of commit ``1ff4363``'s flow and 60.4 ps with the slice's macro lead of 30 ps), and whether the two levels' static IR drops move the offset (not analysed).
``JOB_CREDITS`` is 12 against a credit round trip of about 10 cycles; the bench's ``quarter`` and ``workload`` runs issue a job every cycle with it.
Counters are 48 bits, with the high word captured when the low word is read (bench run ``counters``).
Egress requests during reset get no response (bench run ``reset``).
The queue macro obstructs M1 to M4, and the macro row needs at least 660 um, which gives the first outline of 680 x 340 um with a spare band whose use the plan states.
The peel loop is about 19 gate levels and is mostly SLVT.
