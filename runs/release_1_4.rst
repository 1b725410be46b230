Release 1.4
===========

Release 1.4 is a new layout of the top on release 1.3's slice, which the flow rebuilds unchanged (the same DEF).
Its sources and flow are those of commit ``fe8bbc4``; the commits after it change documents, the renewed ``runs/signoff.csv``, the lanes check and its row in ``signoff/pending`` only.

* Flat timing of release 1.3 put the top side of the slices' band outputs and scan outputs, and of some band inputs, over their share of the second budget set at SS.
  The cause was the layout tool's repair, which without a sign-off aim still buffers nets into and over hardened blocks against crosstalk, a concern that no limit of the project states.
  The top's route stage had found 6,777 long wires and put 6,161 buffers on 5,364 nets, and the paths from the slices' band pins to the top's registers ran through strings of small buffers.
  The top now repairs by its limits and its timing alone, and every slice port is within the second budget set again.
* The design review's row N1 (a full port peeled in a pair ahead of ports that later jobs share) stays open: three more fixes passed the lanes check, and none of their slices routed within the outline.
* The sign-off command's IR check at the top was tried again, as its notes ask, and still feeds each slice's current in at one point a pin.

Flat budgets
------------

Flat timing of release 1.3's layouts at SS, with the path through ``u_slice1``'s ``reg_rdata[29]`` read out, showed the top side taking 569.4 ps of the 909 ps cycle against the 454.5 ps that the 50% share gives.
The path met setup by 84.7 ps, since the top's registers are clocked as late as the slices' registers, so no repair had reason to shorten it.
From the slice's pin at x = 512 um on the upper right slice's lower edge to the top's register at (298, 173) um it passed eleven cells::

   u_slice1/reg_rdata[29]   (inside the slice: INVx1, BUFx3)       807.9 ps
   max_length41352/Y        BUFx5                                  856.1
   load_slew35732/Y         BUFx3                                  892.3
   rebuffer3531/Y           BUFx3                                  937.1
   ... six more BUFx2 to BUFx4, about 25 um apart on one row ...
   rebuffer3529/Y           BUFx3                                 1333.4
   slice_reg_rdata_q[1][29]/D                                     1339.9

In the top of releases 1.1 and 1.2 (release 1.2 changed it in metal alone) the same pin and register stood at the same places and were joined by three cells, an ``INVx2``, a ``BUFx6f`` and an ``INVx8``.
The route stage's log gave the cause: its design repair found 6,777 long wires and 7,046 nets into or over the slices that it judged in need of sharper edges, and put 6,161 buffers on 5,364 nets, where release 1.2's found none and put 26 buffers on 25 nets.
These are the layout tool's crosstalk cures, which tools/README.rst describes, with the log's lines and the hook that turns them off.
The top's settings now set ``crosstalk_cures 0``; the slice, where the cures find no net, keeps the tool's setting, and its layout is unchanged.
A first trial turned the cures off by a trace on the constraints' reading and gave the same top DEF as the committed flow.

==================================  ==============================  ==============================
top, route stage                    release 1.3                     release 1.4
==================================  ==============================  ==============================
long wires, buffers, nets           6,777, 6,161, 5,364             0, 35, 32
routed nets                         46,749                          32,289
repair buffers, final netlist       26,052                          7,489
hold buffers, final netlist         2,557                           1,556
ECO stage setup / hold              +10.4 / +13.1 ps                +24.6 / +15.3 ps
``reg_rdata[29]`` of ``u_slice1``   569.4 ps, 62.6% of 50%          273.9 ps, 30.1% of 50%
``scan_out[5]`` of ``u_slice3``     59.2% of 46%                    36.4% of 46%
``job_map[57]`` of ``u_slice1``     62.8% of 60%                    44.1% of 60%
==================================  ==============================  ==============================

Repair buffers are the cells that the tool names ``rebuffer``, ``load_slew``, ``max_length`` and ``wire``; hold buffers those it names ``hold``.

Design review row N1
--------------------

Each fix was laid out as a slice from the flow of commit ``652b922`` on this machine at eight threads, with an empty build folder.
Each passed the bench's twelve runs and the lanes check's jobs of row N1 that it was meant for.
Utilization is the detailed placer's after placement (release 1.3: 64.2%), and synthesis area is the synthesized slice's (release 1.3: 7,674.5 um2).

=========================================  ==========  ==========  ==============================================  ==================
fix                                        synthesis   placed      global route                                    detailed route
=========================================  ==========  ==========  ==============================================  ==================
dispatch holds back ports without room     +53.8 um2   64.6%       34.8% of the die over, 139% at the tightest     3,617 markers after
                                                                                                                   two calls
lane peels one copy past a stuck entry     +224.3 um2  66.0%       31.7% over, 130%                                11 markers after
                                                                                                                   four calls
both                                       +311.3 um2  66.8%       failed: 1,428 nets across x = 251.9 um          --
                                                                   against 690 tracks
both, job FIFO registers over the band     +311.3 um2  67.0%       failed: 1,586 nets across x = 82.7 um           --
                                                                   against 666 tracks
guard, job FIFO registers over the band    +53.8 um2   65.4%       failed: 1,552 nets across the middle's          --
                                                                   edges against 1,336 tracks
=========================================  ==========  ==========  ==============================================  ==================

* The guard holds back, in the dispatch, every port without room as it holds the ports of older lanes' bitmaps, so a copy for a full port waits in its lane's bitmap and the lane peels the rest of its job past it.
  It mends all three of the lanes check's jobs of row N1, two full ports among them.
  It leaves a race: when a full port is pulled once, a lane can peel it in a pair in the cycle after an older lane took the place, and that copy then waits in its slot with the rest of its job held back.
  The lanes check's new room race case, a job {21, 20, 14} at each of 24 offsets around one pull of full port 20, fails on the guard alone at the pull's own cycle (22 or 23 of 36 later jobs not taken) and on the release RTL at every offset.
* The lane that peels one copy a cycle marks a slot entry stuck once it has waited a cycle for a port without ample room, and while the other entry is empty it peels one copy into that entry; both choices come from registers.
  It passes the room race at every offset and the single full-port jobs, and fails on two full ports in one job, where both entries are stuck.
  Its placement is over the floorplan check's 62% +- 3 points, and its last eleven markers sat on M2 beside the via stacks of the VDD strap at x = 174.3 um, where global route found its tightest area; its route used a flow with up to four further detailed route calls, each while the count still fell (78, 13 and 11 after calls two to four), and the run was stopped during a fifth.
* With both, the job FIFO's 1,193 registers were also held to an 89.5 x 6.48 um strip over the band strip, since they had spread into the macro groups at both ends; global route then failed at the macro groups' edges instead.

Release 1.3's slice itself needed a second detailed route call (957 markers after the first, none after the second), so the outline leaves no room for the peel loop to grow.
Row N1 stays open with the release 1.3 RTL, listed in ``signoff/pending`` under ``lanes_check``.

IR check at the top
-------------------

A run of the sign-off command (version 1.6d) with ``--only ir`` on release 1.3's layouts on 2026-12-26 read::

   fail drop/VDD: 5.8351 % (at most 2), 40.8 mV at u_slice3 (513.513, 27.723)
   fail drop/VSS: 6.3064 % (at most 2), 44.1 mV at u_slice3 (513.513, 28.107)

It still feeds each slice's current in at one point on each of its supply pins, so the row stays pending with its ``tool:`` reason and ``make ir-top`` stands in.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on a clone of commit ``fe8bbc4`` with an empty home folder and an empty build folder, on 2026-12-26, with eight threads; the flow built both levels first and every later step read them where they stood.
It took 61 minutes.
The routed DEFs have SHA-256 ``16c6eaf4a431...`` (slice, release 1.3's) and ``e7cdf192e448...`` (top), the GDS ``304d6bc7cb8c...`` and ``51e7a39649d7...``; the slice's LEF, netlist and three timing views are release 1.3's byte for byte.
CI's clean clone of commit ``2cd16e2`` passed its 15 steps in 1,097 s and made the same DEFs.
The two whole runs renewed ``runs/signoff.csv``.
Its summary::

   PASS  slice (850 s), SIGNOFF PASS
   PASS  top (2338 s), SIGNOFF OPEN
   PASS  ir-top (31 s)
   FAIL  ir-sum (0 s)
   PASS  flat-timing (21 s)
   PASS  scan-shift (7 s)
   PASS  floorplan-check (1 s)
   PASS  spare-table (5 s)
   PASS  clock-check (33 s)
   FAIL  lanes-check (32 s)
   PASS  bench-four-state (20 s)
   PASS  equiv (28 s)
   PASS  same layouts
   make signoff: FAIL in ir-sum lanes-check

The whole runs::

   SIGNOFF PASS mcr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 5.835 % (at most 2), 40.8 mV at u_slice3 (513.513, 27.723)
   fail drop/VSS: 6.3056 % (at most 2), 44.1 mV at u_slice3 (513.513, 28.107)

``lock`` is not applicable outside the project's own folder; ``signoff lock`` passes in the checkout.
The top's IR row is the command's fault that ``signoff/pending`` lists with a ``tool:`` reason, and ``ir-sum`` adds that row's reading to the slice's, so it fails with it::

   error: VDD: the levels' drops add to 6.608%, over 3%
   error: VSS: the levels' drops add to 7.181%, over 3%

``lanes-check`` failed on the mixes and job shapes that ``lanes_check`` lists; this run's lanes check was that of commit ``fe8bbc4``, before the room race case was added, which fails as the listed row N1 jobs do.

Release runs
------------

The release runs (``--release``) of both levels ran on the same clone and layouts, each with its own output folder, the top's first::

   SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed at both levels against the renewed ``runs/signoff.csv`` (22 of 22 items each), and the top failed on its IR row alone, which a release run does not excuse by its ``tool:`` reason, as in releases 1.0 to 1.3.

``make handoff`` on commit ``e325187``, on the same build, gathered 28 views, 770,652,299 bytes, into ``build/handoff`` without rebuilding a level, with a manifest that names that commit.

Own checks
----------

``make ir-top`` spreads each slice's current over its supply pins::

   VDD: top 1.782% and mcr_slice 0.773% (5.41 mV) add to 2.555% of 3%  pass
   VSS: top 1.919% and mcr_slice 0.875% (6.13 mV) add to 2.794% of 3%  pass

Flat timing passed setup at +11.40 ps at SS and hold at +10.33 ps at FF, with the slices' registers within +3.9 ps of the top's at SS, and with nothing listed in ``signoff/pending``.
Every slice port is within the second budget set in all four instances at both corners; the largest shares at SS were::

   egress inputs    egr_req_port[22]  73.8% of 75%  (+11.3 ps), hold +3.6 ps beyond the allowance
   egress outputs   egr_nonempty[21]  72.0% of 77%  (+45.6 ps)
   band inputs      job_map[52]       54.2% of 60%  (+53.0 ps)
   band outputs     job_credit        44.8% of 50%  (+47.6 ps)
   scan outputs     scan_out[4]       42.6% of 46%  (+30.4 ps, u_slice3)
   scan inputs      scan_in[5]        49.4% of 55%  (shift)

The floorplan check passed 19 rules (slice utilization 63.4%; SLVT 25.5% placed and 24.8% routed in the slice, 19.7% and 23.1% at the top), the clock check 12 of 12 (at most 68.3 ps in the slice and 59.3 ps at the top at SS, and the top's skew 28.5 ps at SS against 55.1 ps in release 1.3), the scan shift all 16 chains, and equivalence both levels.
Outside ``make signoff``, on commit ``2cd16e2``'s sources: ``make model`` passed its 10 cases (10 minutes, after installing the verifier ``rumur``, which it had found missing), and the unit benches of the top and the slice and the top's lint passed.

Before and after
----------------

==================================  ==============================  ==============================
figure                              release 1.3                     release 1.4
==================================  ==============================  ==============================
slice                               SIGNOFF PASS, 27 passed         the same layout, SIGNOFF PASS,
                                                                    27 passed
top setup / hold (sign-off)         +21.1 / +8.4 ps                 +26.8 / +14.4 ps
top cells placed, cell area         45,961, 6,042.9 um2             25,928, 3,662.2 um2
top power, leakage at TT            532.0 mW, 2.40 mW               531.0 mW, 2.17 mW
top clock skew at SS                55.1 ps                         28.5 ps
flat timing SS setup / FF hold      +10.3 / +10.3 ps                +11.4 / +10.3 ps
flat budgets                        band and scan ports over at SS  every port within the second set
own IR check, top with the slice    2.56% / 2.79%                   2.56% / 2.79%
mutants slice, top                  28 of 30, 29 of 30              28 of 30, 29 of 30
==================================  ==============================  ==============================

What failed or was not checked
------------------------------

* The design review's row N1: three more fixes passed in simulation and none routed within the outline, so the slice keeps release 1.3's RTL, and the lanes check fails on the row's jobs and on the room race.
* The rates for every bank-balanced sequence (rows N2 and N3), unchanged from release 1.3.
* The top's sign-off IR check, pending with its ``tool:`` reason, ``ir-sum`` with it, and the top's release run on that row alone.
* Release 1.2's targeted mutants (``make eco-mutants``) belong to commit ``cf92c6b`` and were not run.
