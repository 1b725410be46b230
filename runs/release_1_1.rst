Release 1.1
===========

Release 1.1 is the build of commit ``2559b70``'s flow, which adds spare cells to both levels (runs/spares.rst).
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
