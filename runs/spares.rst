Spare cells at both levels
==========================

Release 1.0 had no spare cells, so a functional change after the base layers would have needed a new placement.
Both levels now carry clusters of 17 spare cells, placed before global placement where the units that late changes touch are placed (doc/plan.rst, section Spare cells).
This record covers the builds that decided the design, from the first build with spares to the build of release 1.1.

The build before is that of commit ``95a4e24`` (slice DEF SHA-256 ``4923aa4fe3b5...``, top ``cf1b626345db...``).
The build after is made from commit ``2559b70``'s flow (slice DEF ``a6510c54ceff...``, GDS ``a811b11f4c08...``; top DEF ``7a138af0f3bb...``, GDS ``3d6493f6a560...``), which release 1.1 carries.

The spares stage
----------------

A new stage between the scan swap and global placement places the clusters with status FIRM, named ``spare_<unit>_<n>__<cell>``.
A trial of the level's own global placement, in a session of its own on the same database, finds each unit's registers by name, and each cluster goes to the median of its group of them.
The trial has to run apart because the placer's timing mode sizes and buffers the netlist as it goes: on the slice it left 232 cells removed and 3,268 added, which no undo could take back.
A first trial without timing put the slice's register block at x = 70 um, where the real placement puts it at 309 um, so the trial runs the stage's own command.

==========  ========  =================  =====  ========  ===================
level       clusters  by units, on grid  cells  area um2  share of cell area
==========  ========  =================  =====  ========  ===================
mcr_slice   37        27, 10             629    75.5      1.2%
mcr_top     24        14, 10             408    49.0      1.3%
==========  ========  =================  =====  ========  ===================

``make spare-table`` reads both routed DEFs and passes: every unit's region and the grid hold all 13 kinds (runs/spare_table_slice.txt and runs/spare_table_top.txt).
The median distance from a unit's registers to the nearest spare of a kind is 7 to 14 um in the slice and 10 to 32 um at the top, and the worst 20 to 34 um and 44 to 111 um; the top's band pipeline registers run to all four slices, which gives the 111 um.
On the DEFs of the build of commit ``95a4e24``, which have no spares, the script fails as it should::

   error: .../slice/final.def has no spare cells
   error: region regs has no spare cluster, so every kind is missing
   ...
   spare table: FAIL, 27 faults

Builds that decided something
-----------------------------

#. The first build with spares (RVT clusters, 22 at the top) missed setup in the slice's ECO stage by 7.7 ps, on ``egr_nonempty`` outputs of banks 2 and 3.
   The 74 spare flops changed the register tree: its mean came 13.6 ps earlier (191.9 against 205.5 ps at SS, routed), while the egress strips' leaves stayed, 27 ps after the mean, and the output budget counts from the mean.
   The egress output registers now take SLVT x2 flops in the ECO stage's swaps, as the request registers take SLVT: +0.02 ps setup and +5.21 ps hold at the ECO stage.
#. A sign-off timing run of that build failed ``parasitics`` on 74 nets: the tie nets bore the names of their tie cells, so the timer read the extracted nodes ``spare_bank0_0__tielo:14`` as pins of the cell.
   The tie nets are now ``__high`` and ``__low``. The whole sign-off run of the slice then passed (SIGNOFF PASS, +5.4 ps setup, +2.4 ps hold).
#. The review of the plan's spare section (design review S1 to S7) gave the lanes' and crossbar's clusters SLVT gates, and the top's ingress and issue logic and response FIFO a cluster each.
   The top's clock-tree stage then stopped on ODB-0370: it kept a pad in front of ``u_slice0`` and tried the pad before it, whose removal moved the kept pad, held with dont_touch. The pad procedures now let a held load go for the move alone.
#. The clock check failed on that build's slice: the input of ``clkbuf_2_1__f__06814_``, 140 um down a 224 um leg from the gated clock root of job FIFO entry 3, slewed at 106.3 ps at SS, over the constraints' 80 ps.
   The ECO stage now puts a repeater halfway along each leg whose buffer input is over 70 ps at SS; here one ``BUFx6f``, which brought the worst clock pin of the slice to 70.3 ps.

Figures
-------

The sign-off figures of the build after are those of its whole runs with ``--record`` (runs/signoff.csv, runs/release_1_1.rst).
Release 1.0's leakage and the slice's leakage on the build before come from power-only sign-off runs of those builds, remade from their commits for this comparison; release 1.0 rebuilt with the same DEFs as released.
Power and leakage are at TT; the top's power counts each slice with its own run's power.

======================  ============  ============  ============
``mcr_slice``           release 1.0   ``95a4e24``   release 1.1
======================  ============  ============  ============
cells, placed           47,324        46,995        48,019
cell area (um2)         6,363.6       6,346.4       6,429.4
utilization             60.9%         60.9%         61.6%
setup at SS (ps)        +0.4          +8.4          +5.1
hold at FF (ps)         +2.1          +1.7          +2.3
power at TT (mW)        84.4          84.5          84.3
leakage at TT (mW)      1.19          1.18          1.18
======================  ============  ============  ============

======================  ============  ============  ============
``mcr_top``             release 1.0   ``95a4e24``   release 1.1
======================  ============  ============  ============
cells, placed           30,385        26,098        26,784
cell area (um2)         3,968.8       3,608.7       3,759.9
setup at SS (ps)        +4.6          +21.2         +15.3
hold at FF (ps)         +6.5          +11.8         +12.1
power at TT (mW)        526.5         526.6         526.4
leakage at TT (mW)      2.22          2.16          2.19
======================  ============  ============  ============

The spares add 0.7 points of the slice's utilization, against 62% +-3 points, and the outline and die area do not move.
The top's cell area grew by about 100 um2 more than its spares' 49 um2, because its clock tree and repair came out larger on this build.

Flat timing of the build after passes in all four contexts: setup +8.4 ps at SS and hold +10.9 ps at FF, with every slice port within the second set (egress inputs up to 74.1% of 75%, 3.6 ps beyond the hold allowance at the least; egress outputs 73.2% of 77%; band inputs 53.3%, band outputs 46.4%, scan outputs 40.4%).
The clock check passes at every corner and mode: worst slew 70.3 ps in the slice and 60.0 ps at the top, the slice's insertion 177.4 ps at SS (abstract), the top's registers at 540.0 ps with 21.1 ps of skew, and the slices 0.9 to 3.4 ps late at SS and -0.6 to +2.2 ps at FF in flat timing.
Both routed netlists are equivalent to the RTL, all sixteen chains shift with the spare flops in them (3,696 to 3,701 flops a top chain), and the floorplan and scan rules pass with SLVT shares of 21.1% and 26.2% routed.

Not checked
-----------

No metal-only change was made on the spares, so that a change can be routed on the spares alone is shown by the layers that the router uses and the ties' nets, not by a trial.
The spare flops' hold in shift mode rests on the sign-off run's shift mode, as every flop's does.
