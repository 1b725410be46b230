Rothesay-MCR design plan
========================

Design
------

Rothesay-MCR is the multicast replicator of the 51.2 Tb/s switch.
It sits between the ingress traffic manager and the egress pipelines of 256 ports.
A job names a 12-bit group and carries a 32-bit buffer descriptor.
The block looks the group up in a table of 4,096 rows of 256 bits, sends the number of set bits with the descriptor to the buffer manager, and writes one copy of the descriptor into the queue of every port whose bit is set.
The egress schedulers pull the copies port by port.
Table writes, table reads and register accesses arrive as packets on the job stream, and reads are answered on a response stream.
What is seen at the ports and registers is defined in the interface specification, and this plan does not repeat it.

The block is built in ASAP7 for 1.1 GHz (909 ps) at the slow corner.
It has two levels, a top level with the group table and four hardened copies of one slice partition.
Slice ``s`` owns ports ``64s`` to ``64s+63`` and the matching quarter of every table row.

=====================  ===================================================================
item                   name
=====================  ===================================================================
top level              ``mcr_top``
slice partition        ``mcr_slice``
slice instances        ``u_slice0`` (NW, R0), ``u_slice1`` (NE, R0), ``u_slice2`` (SW, MX),
                       ``u_slice3`` (SE, MX)
clock                  ``clk``, one SDC clock of the same name in every mode
reset                  ``rst_n``, active low, synchronous
modes                  ``func`` (``scan_en`` held 0) and ``shift`` (``scan_en`` held 1,
                       ``clk`` at 100 MHz)
sizing parameter       ``LANES`` in ``rtl/mcr_pkg.sv``, peel lanes per slice, planned 5,
                       set to 6, range 2 to 6, never overridden at an instance
limits                 ``signoff/mcr_top.limits.toml``, ``signoff/mcr_slice.limits.toml``
=====================  ===================================================================

Every flop is on ``clk``.
There is no asynchronous input and no asynchronous reset, because no ASAP7 scan flop has one.
The reset is a registered data input at each level.
Both levels have full scan with eight chains and clock gating.
Top chain ``k`` runs through chain ``k`` of slices 0, 1, 2 and 3 and then through the top's own scan flops.

Top pipeline
------------

The top takes packets in at the west edge, looks the group up in sixteen table banks spread along a central east-west band, hands each slice its quarter of the row, and sends the count east.

Ingress
~~~~~~~

The west input register feeds a skid FIFO of four beats, and ``job_ready`` comes from a register.
Because ``job_ready`` is registered and every beat spends a cycle in the input register, up to two beats can still arrive after the FIFO has decided to stop.
Four entries hold those two and keep the stream at one beat per cycle while the decoder keeps up.

The decoder takes the beats in arrival order.
The first beat of a packet has ``job_sop`` high and carries the opcode, which fixes the length.
A beat with ``job_sop`` always starts a new packet.
A table write still in progress at that point is discarded without a table write and counted.
An earlier wording dropped beats until the next ``job_sop`` after any beat that did not fit.
It fails when the traffic manager is reset after the header and two data beats of a table write and then sends a job, because the job could be taken as the beat that does not fit and be lost.
The full rules are in the interface specification (section Framing).

Issue
~~~~~

Packets issue one per cycle at most, in stream order.

* A job issues when every slice has a credit, and it goes to all four slices, zero quarters included.
  The top keeps one credit counter per slice, spends one per job and gets one back for each ``job_credit`` pulse, registered once at the top beside the slice.
* A table read or register read issues when the top holds fewer than ``RSP_DEPTH`` responses, counting reads in flight and not counting a response whose last beat is already shown on ``rsp_data``.
  Each response takes one record of the response FIFO, four beats for a table read, and its record is freed when its last beat is loaded into the response register.
* Writes issue freely.

A packet that cannot issue holds up every packet behind it.
In-band configuration keeps its order with the jobs and gets no bypass.

The credit round trip sets ``JOB_CREDITS``.
A credit is spent at issue and can be spent again about ten cycles later.

=====  ====================================================
cycle  step of a job and its credit
=====  ====================================================
0      issue register, credit spent
1      address register at the bank group
2      macro read
3      merge register at the group
4      quarter register beside the slice's job port
5      slice pin register
6      job FIFO entry written
7      earliest pop
8      ``job_credit`` register
9      credit register at the top
10     credit counter updated, credit available to issue
=====  ====================================================

With 12 credits the stream runs at one job per cycle, and two cycles are left for pipeline stages that the band may need after placement.
The bench's ``quarter`` run checks that every counter returns to ``JOB_CREDITS`` at idle.

Lookup and merge
~~~~~~~~~~~~~~~~

Group bits 11 to 8 select one of the sixteen banks and bits 7 to 0 the row.
Bits 11 and 10 select a group of four banks (``u_table/u_groupG``), and the address is registered once per group before it reaches the macros.
There is one access per cycle in stream order, and a table write is seen by every later job and read.

Each group ANDs its banks' outputs with the bank select of that access, delayed to the cycle in which the macro output is valid, ORs them and registers 256 bits at the group.
The next cycle ORs the four groups into each slice's quarter and registers it beside that slice's job port.
The longest of these runs, from a group at one end of the band to a slice at the other, is about 420 um along the band and 100 um across it, and it has a cycle to itself.

Count
~~~~~

A 256-bit count is about 20 XOR levels, roughly 760 ps at SS.
With the clock to output, up to 590 um of wire to the east edge, setup and uncertainty, a one-cycle count would need about 1,130 ps.
Because its latency is free, the count is pipelined.
Each group registers one partial count per quarter (7 bits each), and the sum of the sixteen partials is registered at the east edge with the descriptor, ahead of the ``cnt_*`` pins.
Counts leave in job order.

Responses
~~~~~~~~~

Table reads return the row in four beats and register reads return one beat, in request order, from a response FIFO of ``RSP_DEPTH`` records at the west edge.
Every kind of read reaches the FIFO at one fixed latency after issue, which keeps the responses in order without tags.
The response register loads when ``rsp_valid`` is low or ``rsp_ready`` is high, and ``rsp_ready`` drives that load enable directly.
Registering ``rsp_ready`` first would show a beat again or skip one.
With its 45% input delay the gate has about 470 ps (909 ps less 409 ps and 27 ps of uncertainty).

Registers
~~~~~~~~~

The top's counters and each slice's registers are reached through the register packets.
Counters are 48 bits and are read as two words, with the high word captured when the low word is read.
Accesses to a slice travel a register bus with one register stage near the slice in each direction.
A read of a slice register may overtake jobs still in that slice, and the interface specification leaves the order between them free.

Reset and initialisation
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is registered once at the west edge, and that register is the top's synchronous reset.
Each slice's ``rst_n`` pin is driven by a top register beside the slice, which holds the slice in reset while the top is in reset or initialising.
The slice registers it once more.
After reset the top writes zeros to all 256 rows of the sixteen banks in parallel, to avoid any job reading an unwritten row.

==============================  =============================================================
cycle (``rst_n`` low from a)    state
==============================  =============================================================
a                               a beat accepted now is discarded
a + 1                           top in reset, ``job_ready`` low
a + 2                           slice ``rst_n`` pins low
a + 3                           slices in reset
end of reset, then 256 cycles   table initialisation with ``job_ready`` low
next cycle                      slices leave reset and ``job_ready`` rises in the same cycle
==============================  =============================================================

Two choices here differ from the first plan.

* ``rst_n`` gates the input of the ``job_ready`` register.
  Because the reset is registered at the west edge, the top is in reset one cycle after ``rst_n`` falls, and a registered ``job_ready`` would still be high in that cycle.
  A port must never accept a transfer while the logic behind it is in reset.
  This is the second gate between a pin and a flop, besides ``rsp_ready``.
* The slices stay in reset until the initialisation ends, and ``job_ready`` first rises in the cycle in which they leave it.
  Egress requests during initialisation therefore get no response, and an access in the first cycle after reset (a beat, or an egress request) is served normally.

The minimum reset length of ``RESET_CYCLES`` is derived in the interface specification (section Reset and initialisation).

Slice pipeline
--------------

The slice turns each quarter into one copy per set bit and writes every copy into the queue of its port.
It sustains eight copies per cycle at ``LANES`` of 5 or more, bounded by one write per cycle in each of its eight queue banks, and two copies per lane per cycle below four lanes.

Job FIFO and dispatch
~~~~~~~~~~~~~~~~~~~~~

The job pin registers feed a FIFO of ``JOB_CREDITS`` entries.
A job takes the lowest free lane.
A lane counts as free in the cycle in which its bitmap empties, and it loads the FIFO head at the same edge, while its slot may still wait.
With two lanes and jobs that address all 64 ports, a lane reloaded one cycle later would take 33 cycles for 64 copies (3.88 copies per cycle instead of 4).
The early reload is safe because the slot drains without the egress side: every copy is peeled with room kept for it (section Peel map).
A new job cannot peel while its slot waits, and its bitmap masks its ports in every younger lane, so a copy for a full port left in the slot would stop every job that shares a port with the new one, and soon the whole slice.
Zero quarters enter the FIFO like any job and are discarded at its head.
There is at most one pop per cycle, a dispatch or a discard, and ``job_credit`` pulses once for each pop.
An age matrix over the lanes makes a newly loaded lane younger than every other lane.

Peel lane
~~~~~~~~~

The peel lane is the hardest unit, and it is written and timed first.
A lane holds a 64-bit bitmap and its job's descriptor.
Its eligible bits are its bitmap less the OR of every older lane's bitmap.
Each cycle it finds the two highest eligible set bits with a 64-bit leading-one tree, emits them as two copies into its two-entry output slot and clears them from the bitmap.
The find, the clear and the loop back into the bitmap register are one cycle, fixed.
The lane peels only when its slot is empty or draining in this cycle.
A port outside the slice's peel map is held back like a port of an older lane.
A port without room therefore stays in the bitmap, where it masks only itself in the younger lanes, and the lane peels the rest of its job past it.
The lane stops with that port alone left, and every later job that includes the port stops behind it in turn.

Peel map
~~~~~~~~

Room at a port is kept when its copy is peeled, not when the copy is granted.
If a copy for a port without room could enter a slot, its lane could peel no further pair, and the rest of its job would mask its ports in every younger lane, so later jobs that share one of them but not the full port would stop too (design review N1).
The slice registers a 64-bit peel map each cycle from the queue banks' reserved counts and the slot entries.

* A port is ample while its reserved count (queued plus staged copies) is at most ``QUEUE_DEPTH - 2 x LANES``.
  An ample port is in the map, and any lane may peel it.
  A lane holds at most one copy of a port, so at most ``LANES`` copies of the port are in flight, and the map is one cycle late, in which one more copy can be granted.
  The reserved count plus the copies in flight stays within ``QUEUE_DEPTH - LANES + 2``, which is at most ``QUEUE_DEPTH`` for two lanes or more.
* Any other port with room is in the map only while no slot entry waits for a port of its bank that is not ample, and in at most every other cycle.
  Its copy is then the only one of the port in flight, and no copy of the port was granted in the cycle before, so the room that the map shows is still there.
  The every-other-cycle rule covers a copy peeled in the cycle before, which does not show in the slot entries yet.

Every copy in a slot thus has room, so the crossbar grants without a room check, and the slot drains whatever the egress side does.
A port that is not ample gets at most one copy every third cycle, which only a port within ``2 x LANES`` of full sees.
The slot keeps its own copy of the descriptor, because the lane may be refilled while its slot still waits.

Eligibility has no slot term.
The first plan also made a bit ineligible while its port was in any lane's slot.
That rule halves the rate for one group with one port in each bank, repeated in every cycle.
The older lane A drains ports 7 and 6 from its slot in the cycle in which lane B would peel them, and B must wait a cycle.
Each port then gets a copy only every other cycle, and the slice writes four copies per cycle instead of eight.

Instead, each slot entry carries a dependency mask over the ``2 x LANES`` slot entries.
When an entry is loaded with port ``p`` it records every other entry that holds ``p`` and is not granted in that cycle.
The bits of entries granted in a cycle are cleared, and an entry with any bit set does not request.
A younger lane never peels a port that an older lane still holds in its bitmap, so two copies of one port are never loaded in one cycle.
Every copy of a port therefore waits for all earlier copies of that port, whatever the crossbar grants, and this also holds when a lane is refilled while its slot waits.
The bench's ``repeat_group`` run measures the rate for the repeated group, and ``refill`` checks the order across a refill.

Crossbar and write staging
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``2 x LANES`` slot entries request the bank given by bits 2 to 0 of their port.
Each bank grants up to ``BANK_GRANTS`` entries per cycle, round robin, only to unblocked entries, and only as many as its staging FIFO can take.
The grants go to the first and the last requester in round-robin order, then the second and the next to last, from one-hot searches at both ends that run side by side.
A pick that repeats an earlier one is dropped, so each requester is granted at most once, the valid pushes come first, and the bank pushes as many copies as its grant vector has bits.
The round-robin order restarts after each cycle's first pick.
A port has room when its queued descriptors plus its staged copies are fewer than ``QUEUE_DEPTH``.
The peel map keeps that room for every copy in a slot, so staging never holds a copy that cannot be written, and a copy for a full port waits in its lane's bitmap.
Each bank's staging FIFO holds ``STAGE_DEPTH`` copies and writes one per cycle into its queue macro.
Its entries form one way per grant, written and read in turn, so each way takes its copy from one push select.
The room that it reports counts the entry that leaves in the next cycle.
Copies are never dropped, because the buffer manager already has the count.

=======================  ===========  =========  =============================================================
``LANES``                grants       entries    what sets the rate
=======================  ===========  =========  =============================================================
2 and 3                  4            8          the lanes, so a bank takes what every lane offers in a cycle
4 to 6                   2            6          one write per bank, so staging absorbs the bursts
=======================  ===========  =========  =============================================================

Below four lanes a refused entry stops its lane for a cycle that no other lane makes up.
With two grants a lane whose pair and another lane's copy meet in one bank lost that cycle once in every nine, 3.56 copies per cycle at two lanes.
From four lanes on the lanes offer more than the banks write, but a bank's burst of two copies a cycle from several lanes, followed by idle cycles, overflowed four entries, and a lane whose pair is not wholly granted does not peel, so its copies for idle banks waited too (7.15 copies per cycle at six lanes for eight groups of one port a bank).
Six entries with the room after the pop hold such bursts.
Probes of 20,000 cycles give 8.000 at six lanes, 4.000 at two and 6.000 at three for eight groups of one port a bank, each bank's port turning with the group, for two groups of two ports a bank whose pairs meet in one bank, and for four random groups of one to four ports a bank, and the bench and the lanes check measure these mixes.

The rates do not hold for every bank-balanced sequence.

* Per-port order makes a job that shares ports with a larger job ahead of it wait for that job's last copies, which a lane peels last: one job to all 64 ports followed by five jobs to ports 0 to 7 gives 3.25 at six lanes, and eight groups that each hold the one before (one to eight ports a bank) give 3.60 at two lanes and 5.33 at three.
  No crossbar or staging mends this while a lane peels its highest ports first.
* With two grants a bank, fresh random jobs of two ports a bank give 7.97 to 7.98 at six lanes, and one period-8 sequence of one port a bank gives 7.11 at five lanes.
  Three grants bring both to 8.000 in the probe, but they add 720 um2 to the synthesized slice (7,410.6 to 8,131.0 um2 with the macros), which the outline, held to 14,500 um2 of die, would place at about 68% utilization against the 62% target.

How a port that is never pulled stalls the block is stated in the interface specification (section Stalls).

Queues and egress read
~~~~~~~~~~~~~~~~~~~~~~

Each bank holds eight ports with 32 descriptors each, which is 8,192 bits, or 128 rows of 64 bits.
Entry ``e`` of a port lies in row ``{port[5:3], e[4:1]}`` of its bank, in half ``e[0]``, written with that half's mask.
Per port, head (5 bits), tail (5 bits), count (6 bits) and reserved count (6 bits) are flops, 1,408 flops for the 64 ports.

======  =====================================================================================
cycle   egress read step
======  =====================================================================================
t       request at the pin, registered at the end of the cycle
t + 1   port decode, count check, head into the macro read address, head and count updated
t + 2   macro output, half selected into the descriptor register at the pin
t + 3   descriptor shown (``EGRESS_LATENCY`` = 3)
======  =====================================================================================

Back-to-back requests to one port see the updated head.
Each ``egr_nonempty`` flag is a register loaded from the next count, which gives the flag lag of two cycles.
The queue macro returns the old word when one row is read and written in one cycle.
We rely on this only for the half that is not being written, since a request never reads the entry being written.

Memories
--------

============================  ===========================  ==========  ============  ===================================
use                           macro                        count       size (um)     pins
============================  ===========================  ==========  ============  ===================================
group table                   ``fakeram7_256x256`` (1RW)   16, top     33.25 x 84.0  left edge, M4, 523 signal pins
copy-queue bank               ``fakeregfile_128x64``       8 a slice   8.36 x 33.6   left edge, M4, 210 signal pins
                              (1R1W, bit mask)
============================  ===========================  ==========  ============  ===================================

Both macros obstruct M1 to M4.
The kit ships one typical timing view for each (clock to output 218 ps, setup and hold 50 ps), which is derated 10% in timing.
Every figure that rests on the macros is therefore an estimate.
The kit has no usable simulation model for either, and we use our own, with the LEF's pins (``sim/fakeram7_256x256.v``, ``sim/fakeregfile_128x64.v``).
Each macro sits behind a wrapper (``mcr_tbank_mem``, ``mcr_qbank_mem``), and so do the clock gates (``mcr_icg``, an ICG cell with its test enable on ``scan_en``).

Macro clock tap
~~~~~~~~~~~~~~~

Every macro input needs 50 ps of hold at every corner, while a flop at FF launches at about 36 ps.
There are 8,864 such inputs (266 on each table macro and 144 on each queue macro), and buffering each of them for hold would cost thousands of cells.
We tap the macros' clock pins earlier than the flops that drive them.
The first plan tapped them 50 ps later, which makes hold worse.

======================  ===========================  ============  ==============
macro clock             data must hold until         flop launch   hold miss
======================  ===========================  ============  ==============
50 ps late              50 + 50 + 8 = 108 ps         36 ps         72 ps
no offset               50 + 8 = 58 ps               36 ps         22 ps
40 to 60 ps early       18 ps to none                36 ps         none
======================  ===========================  ============  ==============

The figures are before OCV.
The early tap is sized at FF to cover the 22 ps with the derates (the flop's launch 5% early, the macro's hold 10% late) and OCV on the two clock branches, which gives at least 40 ps, and we plan 40 to 60 ps.
The tap is built from cells and grows to about 70 to 110 ps at SS, which the macro inputs lose in setup time.
The address paths have about 350 ps of logic, and with 55 ps of setup, 27 ps of uncertainty and the tap they keep about 300 ps for the clock to output and the wire.
The macros' read outputs gain the same time.
The tap is built in the clock-tree stage.

The table and the sizing above hold for the table macros at the top.
Their tap is 100 ps at SS (98.4 to 100.3 ps as routed, 68.7 to 70.4 ps at FF), and with their checks derated their inputs hold by at least 38.4 ps at FF and keep 128.5 ps of setup at SS, on the build of commit ``95a4e24``.

The slice does not size its tap this way.
With 100 ps at SS its register tree was padded by 66 ps behind the queue macros' branch (section Clock), while the worst of its 1,152 macro inputs held by 28.1 ps at FF.
Its tap is therefore set just under the lead that the unpadded tree gives the macros' branch, 30 ps at SS (14.5 to 17.1 ps at FF).
By the table above this leaves the shortest macro inputs a few picoseconds short at FF, and hold repair buffers them, as it does any other endpoint.
We trade hold buffers on 51 macro inputs (117 buffers, against 19 on 19 inputs before) for the 66 ps of padding in front of every register, and the routed slice has 332 fewer hold buffers in all (runs/slice_clock_lead.rst).

=========================================  ==========  ==========  ==========
routed slice, tap of 30 ps                 SS          TT          FF
=========================================  ==========  ==========  ==========
worst macro input hold (ps)                +97.6       +49.7       +20.9
worst macro input setup (ps)               +185.9
worst read data into a register (ps)       +524.6
=========================================  ==========  ==========  ==========

The figures are those of the build of commit ``95a4e24``, with the macros' setup and hold checks grown by 10% as the constraints now set them (runs/check_derate.rst).
FF bounds TT by about 25 ps, because the macros' one view gives the same hold at every corner while the flops launch later.
Each bank's ``rclk`` and ``wclk`` arrive within 1.6 ps of each other at SS.
The constraints derate the macros' delay arcs and their checks by 10%.
Synthesis and the two placement stages read the checks as the view gives them, since the macro inputs keep over 150 ps of setup and those stages repair no hold, and with the derate synthesis made a slice whose global route overflowed and placement one that missed setup.

Size
----

The cell figures are estimates, counted as placed.

================  ===================  ================  ==========================
level             estimate (placed)    limits' ceiling   synthesized, machine bound
================  ===================  ================  ==========================
``mcr_slice``     67,000               134,000           110,000
``mcr_top`` own   22,000               44,000            110,000
block             290,000
================  ===================  ================  ==========================

The ceilings are twice each estimate.
Sign-off on this machine holds about 110,000 synthesized cells in one level, so the synthesized slice, scan flops included, must stay below that whatever the ceiling allows.
Scan flops, clock gates, repair and hold buffers add about 8 to 24% from synthesis to placement.
A lane costs about 8,000 cells (two lanes make the block about a third smaller, which is about 97,000 cells over twelve lanes).

We count cells at the first synthesis of the whole RTL and again after the first placement with scan, clock gates and repair, and record both in runs/.
``LANES`` is then set, within 2 to 6, so that the placed slice comes nearest 67,000 cells while the synthesized slice stays below 110,000.

The measured counts (runs/slice_lanes.rst) came in far under the estimate: a lane costs about 4,400 cells, not 8,000.

=====  ===========  ======
LANES  synthesized  placed
=====  ===========  ======
4      30,676       32,562
5      35,141       37,711
6      39,460       43,166
=====  ===========  ======

Six lanes come nearest 67,000, so ``LANES`` is 6.
The estimate is not met by padding, and the block is about 200,000 cells as placed rather than 290,000.

Floorplan
---------

The die is a 2:1 rectangle.
A band runs east-west through its middle and holds the sixteen table banks in eight mirrored pairs (MY and R0), each pair's pins facing a shared channel, with the band's logic in rows above and below the macro row.
Slices 0 and 1 sit above the band in R0, and slices 2 and 3 below it in MX.
Each slice has its egress edge along the die's north or south edge and its band edge, with the job port, facing the band.
Channels between slices, and between a slice and the band, are at most 10 um.
Between each slice's egress edge and the die edge lies a strip of top rows, 10 um deep, for the top's port buffers on the egress pass-throughs.

Sizes
~~~~~

The plan sized the slice from the 67,000-cell estimate.
The table gives that derivation and, in the last column, the outline that the six-lane slice was placed in.

============  ==============================================================  ==========  =========
item          derivation                                                      planned     as placed
============  ==============================================================  ==========  =========
pair channel  2 x 523 = 1,046 pin wires turn north or south on M3, M5 and M7  16 um       16 um
macro row     16 x 33.25 um of macros and 8 channels of 16 um                 660 um      660 um
die           macro row with 10 um at each end, 2:1                           680 x 340   682 x 341
slice width   (680 - 10) / 2, half the die less one channel                   335 um      335 um
slice cells   cells, taps and buffers at about 0.12 um2 a cell                8,040 um2   5,989 um2
slice rows    cells at 62% utilization                                        12,970 um2  9,876 um2
bank halos    8 x (8.36 + 2h) x (33.6 + h) um2 with halo h                    h = 4 um    h = 2 um
slice height  rows and banks over 335 um                                      55 um       43.20 um
band height   die height less two slices, strips and channels                 190 um      246 um
============  ==============================================================  ==========  =========

The pair channel takes 27.8, 20.8 and 15.6 tracks per um on M3, M5 and M7, 64 per um in all.
The placed figures come from the first placement with ``LANES`` at 6 (runs/README.rst, six-lane rows), and the slice height from release 1.3, whose larger staging needs more rows than 62% leaves, so the outline is held to the specification's die area of 14,500 um2 and the rows run at 63.4%.
A 2 um halo leaves room for the banks' pin wires, since every bank's pins lie on one side edge on M4 and the wires leave on M3 and M5.
The die width is the larger of the macro row with its channels and the width at which four slices and the band fill a 2:1 outline.
Four slices and a band of the macro row and the top's logic fit 2:1 at about 520 um wide, so the macro row sets the width.

The slices are therefore flat and the band is large.
The macros take about a third of the band and the top's own cells a few percent.
We keep the spare area for the band's pipeline registers, hold and repair buffers and decoupling.

Slice interior
~~~~~~~~~~~~~~

The eight queue banks stand in a row along the egress edge, one under each egress lane's pins.
Each bank's queue state, staging and read pipeline sit in 12 um of rows beside its macro.
Banks 0 to 3 are closed up at the west end of the slice and banks 4 to 7 at the east end, with the west four mirrored so that every bank's pins face the middle.
The lanes, the job FIFO and the dispatch sit at the middle of the band edge, and the crossbar between them and the banks.
With a bank in every eighth of the width, the lanes spilled over the two inner macros, which block M1 to M4 over 33.6 of the slice's 42 um, and the router's estimate was 7,039 gcell edges short of tracks; closed up at the ends, it is short of none (runs/slice_lanes.rst).
The slice's pin order is the same for the R0 and MX instances, and the placement mirrors it.
The crossbar, which picks one of the twelve slot entries for each bank and bit, is built from AND-OR cells of six to nine pins.
Timing-driven placement packed them into one column at the middle, which the detailed route could not finish, so the slice is placed routability-driven, which spreads them in place (runs/slice_route_clean.rst).
The banks stand on a pitch of a whole number of 0.432 um, the common multiple of the site and the M3 and M5 pitches, so that every macro's pin edge meets the tracks alike.

Pin sides
~~~~~~~~~

=========================  ==================================================================================
edge                       pins
=========================  ==================================================================================
top, west                  ``clk`` (on the band's centre line), ``rst_n``, ``job_*``, ``rsp_*``, ``scan_*``
top, east                  ``cnt_*``
top, north                 ``egr0_*`` above slice 0, ``egr1_*`` above slice 1
top, south                 ``egr2_*`` below slice 2, ``egr3_*`` below slice 3
slice, egress edge         ``egr_*``, the 45 pins of lane ``b`` above bank ``b``
slice, band edge (middle)  ``clk``, ``rst_n``, ``job_*``, ``reg_*``, ``scan_*``
=========================  ==================================================================================

Spare cells
-----------

Both levels carry clusters of spare cells, so that a change found after the base layers are fixed can be made in metal alone.
The changes that a block like this one gets late are small: a valid, ready or enable gated by one more term, a compare or decode that takes one more bit or one less, an inverted polarity, one or two more register bits (a pipeline stage, a sticky flag), and a data bit muxed from another source.
One cluster holds the cells for about one such change.
A change that repeats over every slot entry or every port, such as one more term in each of a lane's 22 dependency-mask bits, needs more gates than all the clusters near it hold, and is not a change for metal alone.

================  =====  ===================================================
cell              count  use
================  =====  ===================================================
``NAND2x1``       2      gating a valid, ready or enable; decode terms
``NOR2x1``        2      the same on active-low terms
``AOI21x1``       1      a gate and an OR in one stage
``OAI21x1``       1      the dual
``INVx1``         2      a polarity
``INVx3``         1      a polarity on a longer net
``BUFx2``         1      a new load on an existing net
``BUFx4``         1      a longer wire
``XOR2x1``        1      a compare bit, or a polarity under control
``AO22x1``        1      a 2:1 mux on a data bit, with an ``INVx1`` on its select
``SDFHx1``        2      one or two register bits
``TIEHIx1``       1      holds the inputs; a constant one for a change
``TIELOx1``       1      holds the inputs; a constant zero for a change
================  =====  ===================================================

A cluster is 17 cells in one row 7.56 um long (2.04 um2).
They are RVT, the level's most common flavour, except the gates of the clusters by the slice's peel lanes and crossbar, which are SLVT.
The peel loop and the crossbar's grants set the period and are mostly SLVT, and an RVT ``NAND2x1`` there would cost about 16 ps more at SS.
The same footprints serve all flavours, so the choice moves nothing.
The flow bars fractional drives, so the gates are x1 at the least.
The inputs of the NAND, AOI, inverters and buffers sit on the cluster's ``TIEHIx1`` (12 pins) and the others on its ``TIELOx1`` (15 pins), and every output is open.

The flops are clocked and scanned like every other flop.
Each one's clock pin is a leaf of the level's ungated register tree, its D is tied low, its scan enable is on ``scan_en``, and the chain stitching takes it by location like the rest.
A change that uses a flop then rewires its D and its output's loads only, and touches neither the tree nor a chain.
A clock pin left on a tie would join a leaf net only when used, which changes that leaf's delay after the tree was balanced, and a flop outside the chains would give the change a register that the test patterns cannot reach.
The cost is a clock pin per flop on the tree now (about 0.6 fF each) and a longer chain.
``SDFHx1`` has only an inverted output, so a register bit is stored inverted, with its D driven by the complement of the next value, and its QN then gives the value.
A used flop's QN also drives the next flop's scan input, a stitch of a few um since chains are stitched by location.
A change cannot add hold buffers beyond the cluster's two, so a new register on a short path needs its hold checked before it is committed.

Sites
~~~~~

The clusters stand where the units whose logic a late change is most likely to touch are placed, and a thinner grid covers the rest.
A trial of the level's global placement, run on the database before the spares, shows where each unit's registers settle.
Each unit's registers, found by name, are cut into as many groups as the unit has clusters along their longer spread, and a cluster goes to each group's median.
The grid is laid about the core's centre, and leaves out points away from the rows or near a unit's cluster.
Each cluster takes the free span nearest its site, in one row, clear of taps, macros, fixed buffers and the register strips' regions (the slice's egress strips under its pins, and the top's west and east port register strips).
So the clusters of the egress request paths stand just below the strips that hold the request registers, and the pin registers keep their rows.

=========================================  ==================================================================  ========
unit                                       registers                                                           clusters
=========================================  ==================================================================  ========
slice decoder and register block           ``u_regs``                                                          1
slice issue and dispatch                   ``u_job_fifo``, ``u_dispatch``, the job port registers              2
each peel lane                             ``g_lane[i]``                                                       1 each
crossbar                                   ``u_xbar``                                                          2
each queue bank, pointers and counts       head, tail, count, reservations, port room and staging state        1 each
each egress request path                   ``g_bank[b].u_bank.request_*``                                      1 each
slice grid                                 30 x 13 um steps, 18 um clear of the units' clusters                the rest
top decoder                                ``u_decoder``                                                       1
top register block                         ``u_top_regs``                                                      1
ingress and issue                          ``u_ingress``, ``u_issue``                                          1
response FIFO                              ``u_rsp_fifo``                                                      1
table control                              the group row, select and merge registers, ``init_row``             4
popcount and copy count                    ``u_copy_count``, the groups' partial counts                        2
band pipeline                              the slice port registers, ``desc_pipe_q``                           4
top grid                                   120 x 112 um steps, 40 um clear of the units' clusters              the rest
=========================================  ==================================================================  ========

The unit tables are flow/spares_slice.txt and flow/spares_top.txt, which the flow and ``make spare-table`` both read.

The spares are placed before global placement, with status FIRM, and every name starts with ``spare_`` followed by the unit, the cluster's number and the cell (``spare_bank3_0__nor2_1``).
Placement, timing repair and the ECO stage leave them alone: the gates and the tie nets are marked dont_touch, and the tie cells are not the LVT ties that placement's tie repair splits.
The flops are not marked, because the tree builder must connect their clock pins; with a tied D and the chain held by ``scan_en`` in the functional mode, they start no timed path there, and every one keeps its master in the routed netlists of release 1.1.
The slice's utilization counts them, 61.6% over the rows after placement with them, against 60.9% on the build of commit ``95a4e24``.
A later frozen check names them with ``spare_*``.

The counts follow from the units and the grid, and come to 1.2% of the slice's cell area and 1.3% of the top's on the build of release 1.1.

=============  ========  =====  ========
level          clusters  cells  area um2
=============  ========  =====  ========
``mcr_slice``  37        629    75.5
``mcr_top``    24        408    49.0
=============  ========  =====  ========

In the slice 27 clusters stand by units and 10 on the grid, at the top 14 and 10.

Changes in metal alone
~~~~~~~~~~~~~~~~~~~~~~

A change in metal alone starts from the released level's routed database, rebuilt by the flow from that release's sources, and is a stage of its own, one script a level in ``eco/``.
Before it runs, the rebuilt DEFs must match the release's SHA-256, listed in ``eco/``.
The script finds the registers it changes by name and the logic around them by query, takes the nearest unused spares of the kinds it needs from the unit's cluster outward, and rewires them.
No cell is added, removed, moved or resized, and fill stays in place.
Only the nets whose pins change lose their wires, and the router joins them again incrementally.
The changed RTL is synthesised as the netlist that equivalence compares with.

A change keeps the base layers, the placement, the pins and outline, the ports and the clock tree's cells and sinks.
It keeps the layers that carry no signal of the level: M7 to M9 over the slice, where the top routes, and M8 and M9 at the top, which carry only power.
Cells' pins are on M1, so every pin that a change rewires takes a new V1 cut, whose M1 enclosure counts as a change of M1, although no M1 wire is drawn.
The changed nets are routed on the signal layers.
With the spare pins brought up to M2 in the base layout, a later change could keep M1 too.

==========================  ====================================================================
rule                        what a change may do
==========================  ====================================================================
cells                       none added, removed, moved or resized; spares and ties rewired only
nets                        new nets between spares, and existing nets gaining or losing pins
wires                       only the changed nets, routed again on M2 and up
kept                        base layers, fill, placement, pins, outline, ports, clock tree cells
kept layers                 M7 to M9 in the slice, M8 and M9 at the top
==========================  ====================================================================

Release 1.2 was such a change at both levels, for the revision described in section RTL freeze.
Its scripts stay in ``eco/`` and run at commit ``cf92c6b``, and release 1.3, a new layout, needs none of them.

* Slice: bit 24 of the register port's read data register also rises for a read of ``CONFIG``.
  Eight spares of the register block's cluster decode address 0x08 from the address register's inverted outputs and OR the decode into the register's D.
* Top: the drop counts decode the known opcodes in an OR gate that serves them alone.
  Its register-write term is masked there by the target above 4, from the issue register's target D, with three spares of the decoder's cluster.
  The issue register still takes the write, which no target decodes.
* Top: bit 24 of the response records' write data also rises for a top read of ``CONFIG``.
  Six spares of the register block's cluster decode the read and address 8 and OR it into the one net that the four records' data gates share.

The new paths have at least 176.5 ps of setup slack at SS and 67.7 ps of hold slack at FF in the slice, and 72.0 ps and 90.7 ps at the top, by the stage's own timing, and neither level's worst slack moves by more than 0.01 ps.

Power
-----

Signals route on M1 to M6 in the slice and M1 to M7 at the top.
M8 and M9 carry only power.

==============  =======================================================================================================================================
level           grid
==============  =======================================================================================================================================
``mcr_slice``   M1 and M2 rails, M5 and M6 straps, denser M5 over each queue bank, supply pins on its M6 straps
``mcr_top``     M7 straps, dense M8 and M9 meshes (two VSS straps to one VDD on M8), extra straps over the table macros, via stacks onto the slices' M6
==============  =======================================================================================================================================

For IR analysis we take 3 mW per queue macro and 8 mW per table macro, both estimates.
A queue bank puts 3 mW on 281 um2 (about 11 W/mm2 over the macro), which is why its grid is denser.
The sixteen table macros put 128 mW on the 660 x 84 um macro row (about 2.3 W/mm2).
A first estimate with one feed point per bump put the top's drop at about 4%, and each queue bank's at about 1.3% inside the slice, both above their shares.

The top is fed from package bumps at 50 um pitch for each rail, with VSS offset 25 um from VDD, 14 by 7 bumps for VDD and 13 by 7 for VSS.
Each bump is a 16 um pad, modelled as feed points on the M9 straps under it.
The drops of the two levels add, so the 3% limit per rail is shared, first as 1.0% inside a slice and 2.0% at the top (7 mV and 14 mV of 0.7 V at the typical corner).
After the first IR runs at both levels the split is set once from the measured drops, and the sum stays 3%.
The split stands in both levels' limits, which are the specification's, and a new split changes both together.

Clock
-----

``clk`` enters at the west edge on the band's centre line.
A trunk of about 340 um runs to the band's centre, and from there a balanced tree along the band feeds the table banks, the band's registers and the four slice clock pins.
Each slice pin is at the middle of the slice's band edge, at x = 167.5 or 512.5 um and 105 um from the band's centre line.
All four are therefore the same distance (about 278 um) from the centre of the band.

The slice's own tree was planned short, an M5 and M6 spine across the flat slice, at about 150 ps at SS.
The top's tree reaches each slice pin early by the slice's insertion delay, so that the slice's registers and the top's registers see the clock together.
The offset is built from cells, not wire, so that it tracks between SS and FF.
The wire part of the slice's tree does not speed up at FF (ASAP7 has one RC set), and what is left there is carried in the slice's band-side budgets as a hold allowance.

The table gives the figures as the build of release 1.1 measures them: the slice's insertion from its abstract, without a clock driver, the top's offset as the lead of the slice pins over the top's registers in the clock check, and the slices' lateness from flat timing.

============================  ============  ============
figure                        SS (ps)       FF (ps)
============================  ============  ============
slice insertion               177.4         115.1
top's offset, cells           177.1..179.6  114.4..117.2
slice registers late by       +0.9..+3.4    -0.6..+2.2
============================  ============  ============

The plan's first estimate was 150 ps of insertion at SS and 102 ps at FF (110 ps of cells and 40 ps of wire at SS), with the slices' registers 0 ps late at SS and 18 ps at FF, where FF cells are taken at 0.56 of their SS delay.
The first plan had about 300 ps of slice insertion, which left the slices' registers 20 to 48 ps late at FF, different for each instance.
The short tree leaves about 20 ps, which is the first hold allowance on the band-side inputs.

Four attempts on the builds up to commit ``95a4e24`` ended at 182 ps (181.5 ps at SS, 116.9 ps at FF): two branches to the queue macros laid out from cells, a 10 ps macro lead with a looser slew aim, and SLVT clock gates four times as strong (runs/slice_clock_lead.rst, runs/check_derate.rst).
Two things hold it there.
The queue macros' branch cannot reach the macros at the slice's ends in much under 170 ps at SS, and must still lead the registers by 30 ps, as derived under Memories.
The register tree has seven levels of SLVT buffers under 56 clock gates, and the clock-tree stage, which counts the clock port's driver from the constraints, reads the macros' branch at 182.8 ps and the registers at 216.7 ps at SS on the build of commit ``95a4e24``.
150 ps would need a lead of zero or less and a register tree about two levels shallower, such as a designed spine, which was not built.
The build of release 1.1, whose spares add 74 flops to the register tree and move its leaves, reads 177.4 ps at SS, 136.7 ps at TT and 115.1 ps at FF.
The slice's insertion is a planned figure, not a target of the specification, so the correction moves no limit.
Until the macro lead came down from 100 to 30 ps the insertion was 243 ps, because the register tree was padded by 66 ps so that the queue macros could lead it by 100 ps (runs/slice_clock_lead.rst).

The slice pins are sinks of the top's register tree, not of a branch of their own.
The tree builder reads each slice's insertion delay from its timing view and leads the pin by it, so the upper levels of the tree, from the port down to where a slice pin leaves it, serve the top's registers and the slices alike.
On a register-to-register path between the levels the timer then counts variation only on the part of the two clock paths that is not shared (30 ps of the 5% came back on ``job_valid`` into slice 1 at SS).
The egress ports gain nothing from this, because their budgets count from a top register as a reference pin and the timer shares no clock path between that pin and the slice.
They gain from the offset instead.
Each slice pin hangs behind three SLVT pads, which the tree counts into the pin's delay.
Routing made every slice 3 to 22 ps later against the top's registers than the tree's estimates, on four builds (runs/check_derate.rst).
The clock-tree stage therefore sets each slice at -24 to -14 ps against the top's registers at SS, and the top's ECO stage sets it within -6 to +3 ps on the routed database.
Both try every size of the pad nearest the pin, and taking it out, keep what lands nearest the window's middle, and go on to the pad behind where that is not enough.
Each pad also delays the top's registers, since the tree waits for it: with four pads they came 35 ps later than with three.
The stages count the insertion that the slice's abstract measured without a clock driver, which is 2 to 6 ps shorter than the insertion in place (181.5 against 183.8 ps at SS on the build of commit ``95a4e24``).
The window sits between four limits: late slices help the egress inputs' setup at SS and the egress outputs' hold at FF, and early ones help the egress outputs' setup at SS and the 20 ps hold allowance at the slice inputs.
The routed levels gave these figures (flat timing; the build with the slice's smaller macro lead in runs/slice_clock_lead.rst, and the build of commit ``95a4e24``, with three pads set at the tree, in runs/check_derate.rst):

==================================  ==============  ==============  ==============  ==============
measured                            SS, lead 30     FF, lead 30     SS, 95a4e24     FF, 95a4e24
==================================  ==============  ==============  ==============  ==============
slice insertion, in place (ps)      181.9 to 182.0  116.3           183.8           117.7
slice clock pin under the top (ps)  333.9 to 338.9  219.4 to 223.1  336.5 to 337.4  223.0 to 227.2
top registers, mean (ps)            516.0           345.7           519.2           342.7
slice registers late by (ps)        -0.1 to +4.9    -10.0 to -6.3   +1.0 to +2.0    -2.0 to +2.2
==================================  ==============  ==============  ==============  ==============

The build of commit ``1ff4363``'s flow, before the smaller macro lead, had the top's registers at 580.1 ps at SS and the slices +3.6 to +10.2 ps late (runs/clock_tree_shared.rst).
The slices now run within 2.2 ps of the top at both corners, where the offset used to swing by 7 to 15 ps between them.
A late slice at SS gives its egress inputs setup time, and an early one at FF gives them hold time, which is where the inputs had missed, while the outputs had room for the opposite.
With 64 ps less of slice insertion, the top's tree reaches its own registers 64 ps sooner, and the variation on the clock paths that the levels do not share is smaller: an egress input's window, its setup margin and its margin beyond the hold allowance together, grew by about 6 ps.
Earlier builds gave each slice pin a branch of its own from the clock port, padded to lead the registers.
Those branches shared nothing with the top's tree, so 5% of variation fell on about 550 ps of clock path at each end of a path between the levels, and the egress budgets were not met (runs/rebudget.rst).
A trunk from the port to the band's centre, with the register tree and both branches starting there, shared about 220 ps but made the slice pins about 70 ps later once routed, and missed the egress inputs by 18 ps (runs/clock_tree_shared.rst).

The macros' clock pins hang on the register tree and are tapped early, as derived under Memories.

The top's registers spread by 21.1 ps at SS on the build of release 1.1, and by 46.2 ps on the build of commit ``95a4e24`` (31.4 ps before it).
The tree builder balances the tree on the placement's estimate of clock wire, which takes M5's resistance, and the routed wire is faster.
On the build of commit ``95a4e24`` every register came 69.6 ps earlier than the estimate, 0.168 ps sooner for each um of clock path (correlation 0.95), so registers at the ends of longer clock paths come early.
There, 404 registers above ``u_slice3`` hung on the leaf that also feeds that slice's pads, on a branch 134 um longer than the mean register's, and came 24 ps before the mean; without them the spread was 30.6 ps.
How far the spread grows depends on where the long branches fall, so it moves from build to build: a build with the first spares read 47.8 ps, with 1,110 registers of the band's northern half near 450 ps and 1,780 in its southern middle near 485 ps.
Two fixes were tried on the build of commit ``95a4e24``: estimating clock wire on M6 or M7 took the spread to 25.9 and 20.4 ps, and pads before the early branches in the ECO stage took it to 31.8 ps.
Each cost the top 13 to 19 ps of setup slack at the ECO stage (+1.4, +6.6 and +6.0 ps against +20.1 ps), so none was taken: the clock check measures the spread on every build, and flat timing and sign-off meet it at both corners, since the port budgets count from the registers' mean.

Timing
------

The period is 909 ps at SS (0.63 V, 100 C), with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV on cells and nets.
The two macros, which have only a typical view, are derated 10%.
Hold is also checked at FF.
Scan shift runs at 10 ns.
Every slice port, and every top port other than the egress pass-throughs, is registered at the edge with no logic between pin and flop.
The two exceptions are at the top, ``rsp_ready`` into the response load enable and ``rst_n`` into the ``job_ready`` register.
The egress pass-throughs have one buffer each at the top and no register.
Port budgets count from the mean clock arrival at the registers.

Top budgets
~~~~~~~~~~~

These are the specification's limits.

===========================  ===========  ============  ==============
ports                        edge         input delay   output delay
===========================  ===========  ============  ==============
``job_*``, ``rsp_*``         west         45%           45%
``cnt_*``                    east                       40%
``egr*``                     north/south  65%           65%
===========================  ===========  ============  ==============

Slice budgets
~~~~~~~~~~~~~

The slice budgets belong to the project.
The first set is 75% input and output delay at the egress pins and 40% input and output delay at the band-side pins (``job_*``, ``reg_*``), with the hold allowance of about 20 ps on the band-side inputs.

An egress signal crosses the top's strip between the top pin and the slice pin.
With 65% at the top pin, the strip gets the difference between the slice's budget and 65%, and the slice gets the rest of the cycle less the uncertainty.

===========================================  ===============  ===============
share of the 909 ps period                   slice at 70%     slice at 75%
===========================================  ===============  ===============
outside the top (65%)                        591 ps           591 ps
strip: port buffer, 10 um, clock offset      45 ps            91 ps
slice, less 27 ps of uncertainty             246 ps           200 ps
slice needs about                            140 ps           140 ps
===========================================  ===============  ===============

At 70% a port buffer at SS with OCV nearly fills the strip's 45 ps, leaving nothing for the wire and the clock offset between the slice's registers and the top's mean arrival.
The slice needs only about 140 ps (the register's clock to output or setup, its wire to the pin, and the uncertainty), so 75% gives both sides room.

A band-side path runs from a register at the top beside the slice, across a channel of at most 10 um, to a register at the slice pin, or back.
Both sides are a register and a short wire, and the split matters little at first.
At 40% the top's side has 364 ps for its clock to output, the run across the channel and the clock offset between the two trees.
The slice's side has 518 ps after uncertainty.
The rebudget moves the split to where the flat run shows that time is short.

We harden the slice against these budgets, time both levels flat with extracted parasitics, rebudget once and reharden.
Flat timing must then show every slice port within its budget in all four instances at SS and FF, with one constraint set.
The first set is kept when the second is added.

The second set was set once from flat timing of the build of commit ``fa8f1d7``'s flow, whose top has its egress strips trimmed of the hold buffers that the routed database no longer needed (runs/rebudget.rst).
The table gives, for each group, the largest share of the cycle used outside the slice at any of its pins, in ``u_slice0`` to ``u_slice3``, in ``func`` (the scan inputs in ``shift``, where alone they reach a flop), and the second budget with its margin over the largest.
The scan outputs of slices 0 to 2 feed the next slice's scan input, which no flop takes in ``func``, so only ``u_slice3``'s are timed there.

==============  ======  ===========================  ===========================  ========  ============
group           first   measured at SS, slices 0-3   measured at FF, slices 0-3   second    margin
==============  ======  ===========================  ===========================  ========  ============
egress inputs   75%     74.2, 74.5, 74.1, 74.4%      69.8, 69.7, 69.8, 69.6%      75%       0.5% (4 ps)
egress outputs  75%     76.4, 75.0, 76.5, 75.2%      72.3, 71.8, 72.3, 71.9%      77%       0.5% (5 ps)
band inputs     40%     58.1, 54.2, 54.5, 53.7%      31.3, 29.1, 28.5, 27.8%      60%       1.9% (17 ps)
band outputs    40%     35.4, 48.2, 32.1, 33.0%      19.3, 27.8, 18.1, 20.7%      50%       1.8% (16 ps)
scan inputs     40%     49.9, 7.9, 9.2, 7.5%         47.3, 3.9, 4.7, 3.8%         55%       5.1% (510 ps)
scan outputs    40%     u_slice3 43.9%               u_slice3 27.9%               46%       2.1% (19 ps)
==============  ======  ===========================  ===========================  ========  ============

The hold allowance stays at 20 ps: the earliest change measured at a slice input came 12.2 ps before the slice's mean clock at FF, on an egress request input.
The top's egress ports have 65%, so of the 35% left the strip takes 10% and the slice 25% on the inputs, and 12% and 23% on the outputs.
The band inputs needed the most: the job map and descriptors come from the table's registers in the middle of the band, not from a register beside the slice, and reach the farthest slice pins through up to 280 um of wire.
In ``func`` the scan inputs keep 40%, since the RTL joins ``scan_in`` to ``scan_out`` by a wire until the chains are stitched, and that wire must fit the cycle with ``scan_out``'s 46%.
Synthesis keeps the first set; with the second it gave a netlist whose global route overflowed beside the queue macros (runs/rebudget.rst).

On the first rehardened levels (commit ``8b3c968``) flat timing found the egress request inputs up to 76.6% against 75% and two egress outputs of ``u_slice2`` at 77.1% against 77%.
With the slice pins on the top's register tree (commit ``1ff4363``) every slice port is within the second set, and so it stays with the slice's smaller macro tap: egress inputs at most 74.8%, egress outputs 74.3%, band inputs 57.8%, band outputs 41.0% and scan outputs 42.7% (runs/clock_tree_shared.rst, runs/slice_clock_lead.rst).
In release 1.3 the top's repair added the layout tool's crosstalk cures of nets into and over the slices, whose strings of small buffers took the band outputs to 62.6%, the scan outputs to 59.2% and some band inputs to 62.8%.
Release 1.4's top repairs by its limits and timing alone, and every port is within the set again: egress inputs at most 73.8%, egress outputs 72.0%, band inputs 54.2%, band outputs 44.8% and scan outputs 42.6% (runs/release_1_4.rst).

Paths that set the period
~~~~~~~~~~~~~~~~~~~~~~~~~

* the peel loop, about 19 gate levels, mostly SLVT, with the peel enable joined last
* the crossbar grant into the lane's peel enable
* the head pointer into the macro read address
* the queue macro output into the descriptor register
* at the top: the address broadcast, the group merge, the quarter run across the band, the partial counts and the run to the east edge

The pipelines above put a register at each end of these.
Long paths are fixed in the RTL until placed timing at SS, with scan flops, clock gates, OCV and uncertainty, is within 5% of the period (45 ps).
The find logic is a small part of the slice, and we expect the SLVT share to stay below 32% of cells.

RTL freeze
----------

The RTL of releases 1.0 and 1.1 was frozen at commit ``37943c6`` (``LANES`` = 6).
The runs of the first full pass, which took both levels to GDS and through whole sign-off runs, called for no RTL change, and the fixes they needed were in the floorplan, the flow and the constraints.
A later RTL change needs a reason from a report, a review, a failing test or a revision of the specification, named in its commit.

Release 1.2 changed the RTL for a revision of the interface specification (a register write to target 5 to 7 is dropped and counted, and ``CONFIG`` shows the layout revision in bits 31:24), made in metal alone on the layouts of release 1.1.

Release 1.3 is a new layout of both levels from the RTL of release 1.2's revision with three defects mended.

* A lane takes its next job early only when its slot is sure to drain (section Job FIFO and dispatch).
* A ``CREDITS`` read returns the credits at its place in the stream.
* The staging FIFOs and the crossbar grants hold the copy rates for every bank-balanced mix tried (section Crossbar and write staging).

Release 1.4 keeps that RTL and the slice's layout, and is a new layout of the top alone, whose repair leaves out the layout tool's crosstalk cures (section Slice budgets).

Release 1.5 is a new layout of both levels with one defect of the slice mended: a job that met a full port in any peel pair but its last stopped later jobs that share its other ports (design review N1).
A lane now peels no copy without room (section Peel map).

``TOP_REVISION`` and ``SLICE_REVISION`` in the package are 0, as for every release from a new layout.

Verification
------------

The interface specification and a Python reference model (``model/``) come before the RTL.
The model replays the transaction log that the testbench prints with ``+log`` and checks counts, per-port order and content, and responses.
Two small Murphi models check the slice pipeline's per-port order, copy loss and deadlock, and the credits on the slice job port.
They run outside CI.

Testbench
~~~~~~~~~

The self-checking top-level testbench is written from the specification alone.
It checks per-port order and content, counts, responses, flags with their lag, and the egress latency.
Its runs, selected by ``+test=NAME``, are listed below.

================  ========================================================================================
run               case
================  ========================================================================================
``basic``         table writes and reads, jobs, counts, egress delivery, register reads at idle, and
                  ``CONFIG`` of every target with jobs in flight, its revision included
``workload``      a job every cycle to all 256 ports and every lane pulled every cycle, prints
                  ``FIGURE copy_rate`` and ``FIGURE copy_rate_random``, and gives the activity for power
``quarter``       groups confined to one quarter, with every credit counter back to ``JOB_CREDITS`` at idle
``refill``        a lane refilled while its slot waits on a busy or full bank
``rsp_stall``     ``rsp_ready`` random and held low for long stretches
``flags``         ``egr_nonempty`` against the flag rules, empty pulls and ``EMPTY``
``framing``       reset within a table write, a missing first beat, short and long table writes,
                  ``job_sop`` at every beat position of a table write, unknown opcodes, and a
                  register write of every target cutting a table write after 0 to 3 data beats
``port_hold``     one port held unpulled until the job stream stalls, then released; then full ports of
                  slice 1 held while a job meets them and 36 jobs without them follow, all of which
                  must be counted and their copies written: port 84 against jobs of eight shapes and
                  against jobs that hold it in a pair ahead of ports that the later jobs share
                  ({21, 20, 14}, {45, 20, 14, 1} as local ports), ports 84 and 76 against
                  {21, 20, 12, 2}, and port 106 against {61, 51, 43, 42, 37, 29, 10}
``reset``         reset of minimum length in mid-traffic from a random start state, the ports during
                  reset and initialisation, and an access in the first cycle after it
``repeat_group``  one group with one port in each bank, repeated every cycle, at least 8 copies per cycle;
                  then bank-balanced mixes with every lane pulled every cycle, each at 8 copies per slice
                  per cycle: eight groups of one port a bank, random groups of two and of four ports a
                  bank (two draws), and groups that each hold the one before
``counters``      48-bit reads, clears, unmapped addresses and targets, writes that change no
                  register, the drops of writes to targets 5 to 7, and every address of every target
                  written after fresh events, then every register read back; then reads followed one
                  to four cycles later by jobs, with ``rsp_ready`` high and low, which must count no
                  packet behind them (``CREDITS`` among them)
``random``        a random mix of all packets, pull patterns and ``rsp_ready``
================  ========================================================================================

Because the bench may not override parameters, the lanes check in ``tests/lanes`` has a make target of its own.
It builds the slice with ``LANES`` at 2 and 3 and checks two copies per lane per cycle for jobs to all 64 ports and for the bank-balanced mixes above, and that a full port stops only the lane that holds its copy, with the jobs of the design review's row N1 among the shapes, and a room race: full port 20 pulled once, with a job {21, 20, 14} at each of 24 offsets around the pull.

Mutants that no run kills
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutants check runs the bench on mutants of the RTL, once for the top and once for the slice where it stands in the top.
We answer a survivor with a better test.
The six below change nothing that the bench can see at the ports within a run, so they stay as survivors.
They are all that survived both levels' whole sign-off runs in ``make signoff`` on commit ``bc8ce05``.

* Slice mutant 10 (``mcr_counter48.sv`` line 20) holds bit 9 of the slice's ``COPIES`` holding register at 0.
  That is bit 41 of the counter, which takes 2.7 x 10^11 cycles at eight copies per cycle.
  The bench may not reach inside the design to preload a counter, and in the check the slice is a netlist without the RTL's names.
* Slice mutant 16 (``mcr_qbank.sv`` line 192) inverts bit 0 of the reserved count in the ample compare of one port, which moves its limit of 20 by one.
  Any lane may then peel the port at 21 reserved as well, and the reserved count plus the copies in flight stays within 29 of the queue depth of 32 (section Peel map), so every copy still has room and the ports see the same copies in the same order.
* Slice mutant 92 (``mcr_slice_regs.sv`` line 76) makes every slice read capture the ``COPIES`` high part, not only a read of ``COPIES_LO``.
  The high part stays zero for the first 5.4 x 10^8 cycles at eight copies per cycle, so every capture takes zero either way.
* Slice mutant 105 and top mutant 101 (``mcr_xbar.sv`` line 124) move a bank's round-robin pointer only in cycles without a first grant, which holds the order at its reset start.
  The bank still grants its first and last requesters every cycle, every copy of a port still waits for the ones before it, and the specification leaves the grant order free, so the runs see the same copies, order and rates.
* Top mutant 19 (``mcr_qbank_mem.sv`` line 13) holds one queue macro's read enable high.
  The macro is then read in every cycle, but its data reaches ``egr_desc`` only in the cycle after a hit, so no output changes.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

Each level is signed off by the sign-off command with its configuration in ``signoff/``.
It runs the testbench on the RTL and the netlists, coverage and mutants, equivalence, setup and hold in both modes at both corners, port budgets, electrical rules, the layout checks, the power grid and static IR drop, DRC and LVS.
The throughput goal is the ``workload`` run's copy rate of at least 8.0.

Our own scripts cover what the command does not measure:

=================================  ==================================================================
check                              rule
=================================  ==================================================================
slice utilization                  62% standard-cell utilization
flat timing                        every slice port within its budget in the four instances, SS and FF
flat hold                          hold at FF in the four instances, band-side and macro inputs
SLVT share                         at most 32% of cells at each level
clock-tree slew                    every pin of the tree, each corner and mode, against the SDC's limit
IR sum                             the two levels' drops add to at most 3% per rail
scan shift simulation              a pattern through every chain of the flat netlist
four-state reset check             no control output unknown after reset
floorplan rules                    2:1 die, channels and strips at most 10 um, pin sides, macro pairs
scan rules                         eight chains a level, top chain ``k`` through slices 0 to 3 in order
=================================  ==================================================================

A check that cannot run fails.
Until the design is signed off, each miss stands in ``signoff/pending`` with its figure.
The tools that run each step are listed in ``tools/README.rst``.
