Release 1.1
===========

Release 1.1 is the build of commit ``2559b70``'s flow, which adds spare cells to both levels (runs/spares.rst), released on commit ``d3b3bee``, on which ``make signoff``, the release runs and the hand-off below were made.
The commit that adds this record changes no stage of the flow, so a clean checkout of it rebuilds the same layouts (slice DEF SHA-256 ``a6510c54ceff...``, GDS ``a811b11f4c08...``; top DEF ``7a138af0f3bb...``, GDS ``3d6493f6a560...``), as the CI rehearsal of commit ``3398af8`` did.

Recording runs
--------------

Whole sign-off runs of both levels with ``--record`` wrote runs/signoff.csv, since the top's cell area had moved 4.2% from the figure recorded on the build of commit ``95a4e24``::

   SIGNOFF PASS mcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1128 s
        fail drop/VDD: 5.772 % (at most 2), 40.4 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
        fail drop/VSS: 6.2736 % (at most 2), 43.9 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==========  ==============  ==============  ==============  ==========  ==============  ================
level       setup at SS     hold at FF      cell area       cells       power at TT     IR drop
==========  ==============  ==============  ==============  ==========  ==============  ================
mcr_slice   +5.1 ps         +2.3 ps         6,429.4 um2     48,019      84.3 mW         0.62% / 0.55%
mcr_top     +15.3 ps        +12.1 ps        3,759.9 um2     26,784      526.4 mW        open (tool:)
==========  ==============  ==============  ==============  ==========  ==============  ================

The slice's worst setup is ``egr_req_valid[0]`` into its request register and its worst hold ``egr_req_port[22]`` at FF; the egress outputs keep +28.1 ps of setup at SS.
The top's worst setup is ``egr0_req_valid[0]`` into ``u_slice0`` and its worst hold ``egr3_req_port[8]`` into ``u_slice3``.
The top's DRC took 2,521 s of the run.
``make ir-top`` on the same build passes: 1.73% on VDD and 1.89% on VSS, 2.34% and 2.44% with the slice's drop, against 2% and 3%.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran from a clean clone of commit ``d3b3bee`` (build folder and home folder empty, 8 threads, ``SIGNOFF_JOBS=8``) in 60 minutes.
It rebuilt both levels to the same DEFs and GDS as above and gave the verdicts of the recording runs, with ``record`` now passing against the recorded figures::

   SIGNOFF PASS mcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   ir top: PASS
   lanes 2: PASS
   lanes 3: PASS
   clocks: 12 passed, 0 failed

``lock`` has nothing to compare in a clone outside the project's folder; ``signoff lock`` in the project's checkout passes on the same commit.
The four-state reset check ran all twelve bench runs and passed.

Release runs
------------

``signoff run --release`` ran on the same clean checkout, each level into a folder of its own.
With ``--release`` nothing may be open::

   SIGNOFF PASS mcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1107 s
        fail drop/VDD: 5.772 % (at most 2), 40.4 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
        fail drop/VSS: 6.2736 % (at most 2), 43.9 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's release run took 11 minutes and the top's 38, where DRC was the last check to end, at 2,258 s. Both passed ``record`` against runs/signoff.csv.
The top fails its release run on the pending ``tool:`` row alone, as release 1.0's did, and goes out from this routed database **not signed off**.

Own checks on the same build
----------------------------

==========================  ====================================================================
check                       result
==========================  ====================================================================
``make ir-top``             PASS: 1.73% on VDD and 1.89% on VSS, 2.34% and 2.44% with the slice
``make flat-timing``        PASS: slack +8.4 ps at SS and +10.9 ps at FF, every port within the second set
``make clock-check``        PASS: 12 of 12, worst slew 70.3 ps (slice) and 60.0 ps (top)
``make floorplan-check``    PASS: 19 of 19, utilization 61.6%, routed SLVT share 21.1% and 26.2%
``make spare-table``        PASS at both levels
``make lanes-check``        PASS: 4.000 and 6.000 copies per cycle at 2 and 3 lanes
``make bench-four-state``   PASS: 12 runs
``make scan-shift``         PASS: 16 chains, spare flops included
equivalence                 PASS at both levels, in ``make equiv-slice equiv-top`` and in sign-off
==========================  ====================================================================

Hand-off views
--------------

``make handoff`` then ran on the same clean checkout and gathered 28 views (724 MB) with their manifest, whose first line names the commit, ``# source d3b3beeba7ca``, with no change in the checkout.
It remade flat timing and the TT extraction from the release's databases.

==========================  ============  ================
view                        bytes         SHA-256
==========================  ============  ================
mcr_slice/mcr_slice.gds     77,250,682    ``a811b11f4c08...``
mcr_slice/mcr_slice.lef     87,483        ``c69223e09f25...``
mcr_slice/mcr_slice.v       5,982,222     ``e6e540fb4159...``
mcr_top/mcr_top.gds         172,295,966   ``3d6493f6a560...``
mcr_top/mcr_top.v           10,070,071    ``9807fde8b36d...``
==========================  ============  ================

The layout pictures of the release are runs/img/slice_final_1_1.png and runs/img/top_final_1_1.png, and runs/img/slice_spares.png and runs/img/top_spares.png mark and name every spare cluster.
