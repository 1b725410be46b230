Slice clock pins on the top's register tree
===========================================

This record covers the top's clock structure of commit ``1ff4363``, which closed the last egress misses of the rebudget (``flat_budget``, review items R9 and R11), and the two trials before it.
The slice is the same in all of them (DEF SHA-256 ``2510c7bac145...``, the build of commit ``8b3c968``'s flow).

Cause
-----

Up to commit ``8b3c968`` each slice clock pin had a branch of its own from the clock port, padded so that the pin led the top's registers by the slice's insertion delay.
The branches and the register tree shared nothing below the port.
On that build the slices' registers ran 6.4 ps early to 2.8 ps late against the top's at SS, and 7.0 to 10.8 ps late at FF.
An egress input pays an early slice at SS in setup and a late one at FF in hold, so the strips at the inputs kept a hold buffer each for FF and then used up to 76.6% of the cycle outside the slice at SS against the second set's 75% (runs/rebudget.rst).

Fix
---

The slice pins now stay on the top's register tree.
The tree builder reads each slice's insertion delay from its timing view and leads the pin by it, so the upper levels of the tree serve the top's registers and the slices alike.
Each pin hangs behind two SLVT pads, which the tree counts into the pin's delay.
After routing the ECO stage measures each slice's offset at SS from its pin's arrival and its abstract's insertion, and resizes, takes out or adds the pad that drives the pin until the offset is within -6 to +3 ps.
The strip trim also keeps a hold buffer at a slice input where its removal would leave less than 3 ps beyond the slice's 20 ps hold allowance at SS or FF, which the first trial below had crossed.

From the ECO stage's log::

   eco: u_slice0 registers +21.6 ps against the top's at SS, +1.4 after 7 steps, -7.3 at FF
   eco: u_slice1 registers +17.2 ps against the top's at SS, +2.9 after 6 steps, -2.4 at FF
   eco: u_slice2 registers +18.1 ps against the top's at SS, -2.1 after 7 steps, -11.6 at FF
   eco: u_slice3 registers +16.1 ps against the top's at SS, +1.6 after 6 steps, -3.2 at FF
   eco: 2579 hold buffers trimmed on 1440 strips, hold at FF now 11.21 to 59.29 ps

Each slice ended with one pad (BUFx3 at slices 0 and 2, BUFx2 at slices 1 and 3).
Flat timing reads the slices about 6 ps later than the stage does, because the abstract measures the slice's insertion without a clock driver.

A register-to-register path between the levels now gets back the variation of the shared part of the two clock paths (30.1 ps on ``job_valid`` into slice 1 at SS, against none before).
The egress ports do not, because their budgets count from a top register as a reference pin, and the timer shares no clock path between that pin and a slice's registers.
They gain from the offset.
With the slices on the tree, the offset swings the other way between the corners: the slices run late at SS and early at FF, which is what the egress inputs need, and the egress outputs had the room to pay for it.

Before and after
----------------

Flat timing (``make flat-timing``) against the second budget set, both levels routed:

========================================  ==================  ==================
figure                                    ``8b3c968``         ``1ff4363``
========================================  ==================  ==================
setup at SS / hold at FF (ps)             +11.72 / +10.45     +16.52 / +3.23
top registers, mean at SS / FF (ps)       548.0 / 354.6       580.1 / 385.1
slice clock pins at SS (ps)               293.6 to 302.8      335.0 to 339.9
slices' registers late by, SS (ps)        -6.4 to +2.8        +3.6 to +10.2
slices' registers late by, FF (ps)        +7.0 to +10.8       -9.1 to +0.6
egress inputs, worst share (75%)          76.6%               74.7%
egress outputs, worst share (77%)         77.1%               75.6%
band inputs, worst share (60%)            58.2%               58.9%
band outputs, worst share (50%)           46.6%               47.0%
scan outputs, worst share (46%)           44.1%               42.6%
ports over the second set                 74                  0
top's ECO stage, setup / hold (ps)        +11.87 / +10.43     +16.80 / +11.08
hold buffers at the top                   2,059               2,185
========================================  ==================  ==================

The worst hold in flat timing is now an egress output, ``egr0_desc[157]`` out of slice 0, at +3.2 ps at FF, where the slice runs 4.8 ps early.
The egress inputs keep the least setup: 2.9 to 4.4 ps within their 75%.
The top's clock check passes with at most 55.8 ps of slew at SS.
A clean build from the committed flow gave the same top DEF (``79346899810c...``) as the trial that first ran it.
The layout picture runs/img/top_final.png is of this build.

Trials that did not close it
----------------------------

Both were run on the placed top of commit ``8b3c968``'s flow and not committed.

1. The slice pins on the register tree as above, but with no pads, no offset window and no hold-allowance guard in the trim.
   The slices came out 14.1 to 22.8 ps late at SS and -2.3 to +3.2 ps at FF.
   Flat timing passed setup (+17.8 ps) and hold (+11.5 ps), and the egress inputs used at most 72.8%, but every egress input then changed up to 17.6 ps earlier at SS than the 20 ps hold allowance allows (``u_slice2/egr_req_valid[4]``), because the trim, which weighed only the top's own hold at FF, had taken out 3,568 hold buffers, and ``u_slice3``'s ``scan_out[4]`` used 48.9% against 46%.
   The pads, the window and the trim's guard answer these.
2. A trunk of five BUFx16f from the port along the band's centre line, one in each table pair's pin channel, to the channel nearest the die's middle, with the register tree, the slices' branch and the macros' branch all starting there, so that about 220 ps of clock path was shared.
   The branch from there to the slice pins took as long as the one from the port had, so the slice pins came about 70 ps later once routed and the top's registers were padded to 630.5 ps at SS.
   The slices ran 10.0 to 13.8 ps early at SS and 5.7 to 6.7 ps late at FF, the egress inputs used up to 77.0% (28 or 29 ports a slice over 75%), and flat setup missed by 0.47 ps on two endpoints.

Not checked here
----------------

The slice was not rebuilt, so its own sign-off run of the build of commit ``8b3c968``'s flow stands.
The offset window was set from this one build; a different routing may put a slice's offset at a different place in it, which the egress inputs' 2.9 ps and the egress outputs' 3.2 ps of hold would have to absorb.

Sign-off runs
-------------

Both levels of the build of commit ``4fe37a1``'s flow, which differs from commit ``1ff4363``'s only in a GDS written without timestamps, had whole runs of the sign-off command (version 1.6d) on 2026-12-25, on a new machine whose clean build gave the same DEF and GDS at both levels (slice DEF ``2510c7bac145...``, GDS ``dcae47198a59...``; top DEF ``79346899810c...``, GDS ``72b8ffaca3d6...``).
From the slice's run (``signoff run signoff/mcr_slice.toml -j 4 --record``)::

   figures: ... cell_area_um2=6379.7 ... power_mw=84.524 period_ns=0.909 setup_slack_ns=0.002446 hold_slack_ns=0.002831 ...
   SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the top's run (``signoff run signoff/mcr_top.toml -j 8 --record``, about 54 minutes)::

   PASS  power        3 of 3 items passed, 420 s
           note: each mcr_slice counts with the 84.52 mW of its own run
   OPEN  ir           0 of 2 items passed, 1177 s
           fail drop/VDD: 5.7846 % (at most 2), 40.5 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
           fail drop/VSS: 6.287 % (at most 2), 44 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2602 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=3720.9 ... power_mw=526.96 period_ns=0.909 setup_slack_ns=0.014004 hold_slack_ns=0.013416 ...
   SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The IR check reads as on every earlier build, each slice's current fed in at one point a supply pin, so it stays pending with its ``tool:`` reason.
The project's own check of the top on the same build (``make ir-top``) reads 1.728% on VDD and 1.892% on VSS, 2.303% and 2.433% with the slice's own drop, and passes.
