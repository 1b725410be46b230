Release 1.2
===========

Release 1.2 makes one revision of the specification (doc/interface.rst, section Revisions) in metal alone on the layouts of release 1.1, at both levels, and is released on commit ``cf92c6b``, the commit that added this record.
A register write to targets 5 to 7 is now dropped and counted as an unknown opcode is, and ``CONFIG`` bits 31:24 give the layout revision, 1 at the top and in every slice.
The revised RTL, bench, model and model tests are the patch ``eco/revision_1_2.patch``, which make applies to a copy of the frozen sources in ``build/eco/src``.

Base
----

The flow rebuilds release 1.1 from the frozen sources, which are byte for byte those of commit ``d3b3bee`` in every file that a stage reads.
``scripts/base_check.py`` compares the two routed DEFs with ``eco/release_1_1.sha256`` before the change runs::

   PASS  slice: build/slice/final.def is the base (a6510c54ceff)
   PASS  top: build/top/final.def is the base (7a138af0f3bb)

On a slice DEF that the change had already been applied to, it fails::

   FAIL  slice: .../final.def has SHA-256 8b2b8e8b7567..., the base has a6510c54ceff...

The same failure and three more (a missing level, a missing file, an unreadable digest) are in ``tests/ci/test_base_check.py``.

Change
------

``eco/metal_slice.tcl`` and ``eco/metal_top.tcl`` read the routed database of release 1.1, find the registers by name and the logic around them by query, take the nearest unused spares of each kind from the unit's cluster outward, and rewire them.
Only the nets whose pins change lose their wires, and the router joins them again incrementally, in about a second at each level.
Each script writes its record (``build/eco/LEVEL/reports/metal/change.txt``); the excerpts below are from a build with the release's DEFs.

Slice, the register block's cluster: ``CONFIG`` is address 0x08, decoded from the address register's inverted outputs (``_00417_`` to ``_00424_`` are ``access_addr[0]`` to ``[7]`` QN) and ORed into the D of ``reg_rdata[24]``::

   net                          spare                          cell                 um  inputs
   metal_address_76_n           spare_regs_0__nand2_0          NAND2x1_ASAP7_75t_R    0.0  A=_00424_ B=_00423_
   metal_address_54_n           spare_regs_0__nand2_1          NAND2x1_ASAP7_75t_R    0.0  A=_00422_ B=_00421_
   metal_address_7654_zero      spare_regs_0__nor2_0           NOR2x1_ASAP7_75t_R    0.0  A=metal_address_76_n B=metal_address_54_n
   metal_address_21_n           spare_regs_0__aoi21_0          AOI21x1_ASAP7_75t_R    0.0  A1=_00419_ A2=_00418_ B=spare_regs_0__low
   metal_address_3              spare_regs_0__inv_0            INVx1_ASAP7_75t_R    0.0  A=_00420_
   metal_address_30_n           spare_regs_0__oai21_0          OAI21x1_ASAP7_75t_R    0.0  A1=_00417_ A2=spare_regs_0__low B=metal_address_3
   metal_address_3210_match     spare_regs_0__nor2_1           NOR2x1_ASAP7_75t_R    0.0  A=metal_address_21_n B=metal_address_30_n
   metal_read_data_24           spare_regs_0__mux_0            AO22x1_ASAP7_75t_R    0.0  A1=metal_address_7654_zero A2=metal_address_3210_match B1=_16555_ B2=spare_regs_0__high
   metal_read_data_24           u_regs.reg_rdata\[24\]$_DFF_P_ D from _16555_

The ``AOI21`` with B on the low tie and the ``OAI21`` with A2 on it serve as two-input NANDs, since the cluster has two ``NAND2x1`` and the decode needs four.

Top, the decoder's cluster: the drop counts decode the known opcodes in ``_30488_`` (an ``OR5x1``), which serves them alone, and its register-write term ``_19824_`` is also an input of the D gate of ``issue_reg_write_q``.
The term is masked there by the target's D (``issue_target_q`` D nets ``_13369_``, ``net7511`` and ``_13377_``) above 4, so a void write is counted as an unknown opcode and the issue register still takes it::

   metal_void_target_n          spare_decoder_0__oai21_0       OAI21x1_ASAP7_75t_R    0.0  A1=net7511 A2=_13369_ B=_13377_
   metal_known_write_n          spare_decoder_0__nand2_0       NAND2x1_ASAP7_75t_R    0.0  A=_19824_ B=metal_void_target_n
   metal_known_write            spare_decoder_0__inv_0         INVx1_ASAP7_75t_R    0.0  A=metal_known_write_n
   metal_known_write            _30488_                        A from _19824_

Top, the register block's cluster: the four response records' data gates for bit 24 share one input net, ``_16961_``, which is write data bit 24; the top's ``CONFIG`` read (``read_q``, ``mapped_q`` and ``address_q`` at 8, from their QN) is ORed into it::

   metal_config_read            spare_regs_0__nor2_0           NOR2x1_ASAP7_75t_R    0.0  A=_04227_ B=_04228_
   metal_config_21_n            spare_regs_0__nand2_0          NAND2x1_ASAP7_75t_R    0.0  A=_03802_ B=_03801_
   metal_config_address_3       spare_regs_0__inv_0            INVx1_ASAP7_75t_R    0.0  A=_03803_
   metal_config_30_n            spare_regs_0__nand2_1          NAND2x1_ASAP7_75t_R    0.0  A=_03800_ B=metal_config_address_3
   metal_config_address         spare_regs_0__nor2_1           NOR2x1_ASAP7_75t_R    0.0  A=metal_config_21_n B=metal_config_30_n
   metal_write_data_24          spare_regs_0__mux_0            AO22x1_ASAP7_75t_R    0.0  A1=metal_config_read A2=metal_config_address B1=_16961_ B2=spare_regs_0__high
   metal_write_data_24          _29168_                        B2 from _16961_
   metal_write_data_24          _28670_                        B2 from _16961_
   metal_write_data_24          _28179_                        B2 from _16961_
   metal_write_data_24          _27644_                        A1 from _16961_

Nets changed, as the scripts list them: 19 in the slice (the eight address QN nets, the old D net, the cluster's two ties and eight new nets) and 24 at the top (the target and register-write nets, the records' old data net, the register block's six address and control QN nets, both clusters' ties and nine new nets).

A first form of the top's drop change added one to the drop counts at their registers' D, from the issue register's D and the counts' own D nets, with eleven spares.
It took two clusters, the second 91 um away, and left ``drop_beats_q[2]`` 344 ps short at SS, so it was replaced by the mask on the decode's term, which adds two gates to a path with time to spare.

Timing of the change
--------------------

The stage times both corners in one session from its own extraction, before and after the change:

==========  =====================  =====================  ==========================================  ==========================================
level       worst setup (SS)       worst hold (FF)        new paths, worst setup at SS                new paths, worst hold at FF
==========  =====================  =====================  ==========================================  ==========================================
mcr_slice   +1.72 to +1.71 ps      +5.53 to +5.54 ps      +176.5 ps into ``reg_rdata[24]``            +67.7 ps into ``reg_rdata[24]``
mcr_top     +15.39 to +15.39 ps    +11.92 to +11.92 ps    +72.0 ps into ``drop_beats_q[2]``           +90.7 ps into ``drop_packets_q[1]``
==========  =====================  =====================  ==========================================  ==========================================

The stage reads a tighter slice figure than sign-off (+5.1 and +2.3 ps there), and neither level's worst path goes through the change.

Sign-off
--------

Release 1.2 has its own sign-off configurations, ``signoff/eco/mcr_slice.toml`` and ``signoff/eco/mcr_top.toml``, with the same limits files and the same pending list as release 1.1.
They read the changed layouts, compare them with the revised RTL and its resynthesis, and carry a ``[frozen]`` table that starts from release 1.1's DEF and keeps ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree``, with M7 to M9 in the slice and M8 and M9 at the top.
A trial of the slice's table with every layer from M1 up listed failed on M1 to M6, each change a via or wire of a changed net (``_00417_ (VIA12 new at 270.459 7.101)``), and passed M7 to M9.

Whole runs on a build of the change with the release's DEFs (slice ``a3413f9f5e49...``, top ``4952ed237a61...``), 4 jobs, with the top's levels check reading the changed slice's run::

   PASS  frozen       10 of 10 items passed, 106 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23 ...
   SIGNOFF PASS mcr_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24 ...
   OPEN  ir           0 of 2 items passed, 1248 s
        fail drop/VDD: 5.7721 % (at most 2), 40.4 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
        fail drop/VSS: 6.2737 % (at most 2), 43.9 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   PASS  levels       1 of 1 items passed, 0 s
        pass mcr_slice: build/eco/signoff/mcr_slice/report.json says PASS
   SIGNOFF OPEN mcr_top (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

==========  ==============  ==============  ==============  ==========  ==============  ================  ==============
level       setup at SS     hold at FF      cell area       cells       power at TT     IR drop           nets rerouted
==========  ==============  ==============  ==============  ==========  ==============  ================  ==============
mcr_slice   +5.1 ps         +2.3 ps         6,429.4 um2     48,019      84.3 mW         0.62% / 0.55%     23
mcr_top     +15.3 ps        +12.1 ps        3,759.9 um2     26,784      526.4 mW        open (tool:)      24
==========  ==============  ==============  ==============  ==========  ==============  ================  ==============

Each figure equals release 1.1's to the digit shown, the nets rerouted aside.
``record`` passed at both levels against runs/signoff.csv as release 1.1 left it.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran from a clean clone of commit ``cf92c6b`` (build folder and home folder empty, 8 threads, ``SIGNOFF_JOBS=8``) in 61 minutes.
It rebuilt release 1.1's layouts, passed the base check on their DEFs, made the change and gave the same changed DEFs as above (slice ``a3413f9f5e49...``, top ``4952ed237a61...``; GDS ``5011baf2b04c...`` and ``e6980f329086...``)::

   PASS  slice: build/slice/final.def is the base (a6510c54ceff)
   PASS  top: build/top/final.def is the base (7a138af0f3bb)
   SIGNOFF PASS mcr_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mcr_top (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults
   ir top: PASS
   lanes 2: PASS
   lanes 3: PASS
   clocks: 12 passed, 0 failed

``frozen``, ``equiv``, ``rtl``, ``levels`` and ``record`` passed at both levels, and the top's DRC took 2,468 s.
``lock`` has nothing to compare in a clone outside the project's folder; ``signoff lock`` in the project's checkout passes on the same commit.
The four-state reset check ran all twelve runs of the patched bench and passed.

Release runs
------------

``signoff run --release`` ran on the same clean checkout, each level into a folder of its own (``build/release/mcr_slice``, ``build/release/mcr_top``)::

   SIGNOFF PASS mcr_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1205 s
        fail drop/VDD: 5.7721 % (at most 2), 40.4 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
        fail drop/VSS: 6.2737 % (at most 2), 43.9 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   SIGNOFF FAIL mcr_top (not signed off): 29 passed; failed: ir; not applicable: lock, antenna, rebuilt, faults

The slice's release run took 15 minutes and the top's 41, where DRC was the last check to end, at 2,425 s. Both passed ``frozen`` and ``record``.
The top fails its release run on the pending ``tool:`` row alone, as releases 1.0 and 1.1 did, and goes out from this routed database **not signed off**.

Hand-off views
--------------

``make handoff`` on the same clean checkout ran flat timing on the changed layouts (slack +8.4 ps at SS and +10.9 ps at FF, every port within the second set), extracted both levels at TT and gathered 28 views, 724 MB, into ``build/eco/handoff``.
Its manifest begins ``# source cf92c6b044e0``.

Own checks on the same build
----------------------------

==============================  ====================================================================
check                           result
==============================  ====================================================================
``make eco-ir-top``             PASS: 1.73% on VDD and 1.89% on VSS, 2.34% and 2.44% with the slice's drop
``make eco-flat-timing``        PASS: slack +8.4 ps at SS and +10.9 ps at FF, every port within the second set, egress inputs up to 74.1% and outputs 73.2%
``make eco-clock-check``        PASS: 12 of 12, worst slew 70.3 ps (slice) and 60.0 ps (top), top skew 21.1 ps
``make eco-floorplan-check``    PASS: utilization 61.6%, routed SLVT share 21.1% and 26.2%
``make eco-spare-table``        PASS at both levels, 8 spares in use in the slice and 9 at the top
``make eco-lanes-check``        PASS: 4.000 and 6.000 copies per cycle at 2 and 3 lanes
``make eco-bench-four-state``   PASS: 12 runs
``make eco-scan-shift``         PASS: 16 chains, spare flops included
``make eco-equiv``              PASS at both levels, against the revised RTL
``make eco-mutants``            PASS: 21 of 21 mutants of the changed lines killed, in 933 s
==============================  ====================================================================

The targeted mutants change the drop term (``>`` to ``>=`` and to ``<``, the term dropped, not gated by the opcode, not popped, taken by reads), ``TARGET_LAST`` (3 and 5) and each level's revision (0 and 2, another byte, the field left out).
The runs ``framing``, ``counters`` and ``random`` catch every drop mutant, and all four runs (with ``basic``) catch every revision mutant.
The sign-off command's own draw of 30 and 20 mutants put none on the changed lines.

The spare table and pictures mark the used spares (runs/spare_table_slice_1_2.txt, runs/spare_table_top_1_2.txt, runs/img/slice_spares_1_2.png, runs/img/top_spares_1_2.png), and runs/img/top_final_1_2.png and runs/img/slice_final_1_2.png are the routed levels.
The flat timing, clock check, floorplan check, spare table, scan shift and equivalence figures are from CI's run on a clean clone of commit ``6196eed`` (15 steps in 19 minutes), and the lanes and four-state figures from the same clone at commit ``5bb9e89``; its changed layouts have the release's DEFs. CI's run on a clean clone of commit ``b3b8ab1``, which differs from the release commit in documents alone, passed its 15 steps in 19 minutes with the same DEFs, and ``make signoff`` and ``make handoff`` on the release commit repeated the lanes, four-state, clock, IR and flat timing figures. ``make eco-ir-top`` ran on the build of the whole runs, and ``make eco-mutants`` on commit ``d75cc22``'s list, which the release keeps.
