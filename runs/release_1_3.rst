Release 1.3
===========

Release 1.3 is a new layout of both levels from the RTL of release 1.2's revision of the specification, which the sources now carry themselves, with three defects mended and two sign-off gates widened.
Its sources and flow are those of commit ``70dd4f1``; the commits after it change documents only.

* A copy for a full port stopped the whole slice when it came out of its job's last peel step, since the lane counted as free while its slot still waited and took a job that then masked its ports in every younger lane.
  A lane now takes its next job early only while every copy left in its slot is for an ample port (reserved at most ``QUEUE_DEPTH - 2 x LANES``), which is granted whatever the egress side does.
* A ``CREDITS`` read counted the credits of jobs up to four cycles behind it.
  The credits now travel with the read through its four-cycle delay.
* The slice missed its copy rates on bank-balanced mixes: 7.15 at six lanes for eight groups of one port a bank, 7.54 to 7.89 for random groups of two and four, and 3.556 at two lanes for two groups whose pairs meet in one bank.
  Each bank's staging holds six entries in two ways, with its room counted after the next pop, and below four lanes a bank grants four entries a cycle and holds eight.
* ``make signoff`` runs every own check on the layouts that it signs off, and the route and ECO stages stop on a router marker that ``signoff/pending`` does not list.

Layout runs
-----------

The layouts went through these runs, each from the flow of its commit on this machine at eight threads.
Utilization is the detailed placer's after placement, and the slack is the ECO stage's own report with SS and FF loaded together.

============================================  ==========  =====================================  ==================
run                                           placed      global route                           ECO setup / hold
============================================  ==========  =====================================  ==================
staging of six entries, early-free lane       63.5%       failed: 1,104 nets across bank 4's     --
                                                          macro column against 688 tracks
bank regions beside every macro               64.0%       failed: 33% of the die over, 2,264     --
                                                          nets across the middle's edges
egress strips held again, no bank regions     63.8%       23% over, 131% at the tightest         +0.30 / +3.09 ps
read of a way's unused slot defined           63.6%       26% over, 131%                         -5.17 / +7.54 ps
peel guard (ports sure of room)               66.3%       failed: 35% over                       --
one copy a cycle past a waiting entry         66.2%       failed: 37% over                       --
the same, 0.54 um core margin                 64.8%       failed: 37% over                       --
early-free lane, repair weighs area less      63.6%       26% over, 131%                         -4.38 / +7.54 ps
band strip, ECO margin 8 ps, top strips held  64.2%       routed                                 +7.78 / +6.81 ps
the same, top strips empty                    64.2%       routed                                 +7.78 / +6.81 ps
============================================  ==========  =====================================  ==================

The first run failed because the staging FIFOs in the middle grew by half and pushed lane and bank logic east of bank 4's macro, and the egress strips of the floorplan had held nothing since the scan swap made new flops outside their groups.
Fixed regions beside every macro closed the boxes to all other cells, since the placer treats every region as closed.
The scan swap now keeps each flop in its group, which holds the egress strips at the slice; the top's strips are left empty, as in releases 1.0 to 1.2, because held they moved the top's registers that face the slices.

Two fixes of a case from the design review (row N1: a full port peeled in a pair ahead of ports that later jobs share) passed the bench but put logic into the peel loop, and neither slice routed; the case stays open.

Pictures of both routed levels are runs/img/top_final_1_3.png and runs/img/slice_final_1_3.png.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a checkout of commit ``1f02856`` with an empty home folder, on 2026-12-26, with eight threads and ``SIGNOFF_JOBS=8``.
Its layouts had been built from an empty build folder by the same commit's flow; the flow found them up to date and rebuilt only the GDS.
The routed DEFs have SHA-256 ``16c6eaf4a431...`` (slice) and ``5b339bf75d5e...`` (top), the GDS ``304d6bc7cb8c...`` and ``a9697fdc0ad7...``, and CI's clean build of commit ``0de7b72`` made the same DEFs.
The two whole runs renewed ``runs/signoff.csv``.
Its summary::

   PASS  slice (807 s)
   PASS  top (2751 s)
   PASS  ir-top (52 s)
   FAIL  ir-sum (0 s)
   PASS  flat-timing (22 s)
   PASS  scan-shift (10 s)
   PASS  floorplan-check (2 s)
   PASS  spare-table (5 s)
   PASS  clock-check (37 s)
   FAIL  lanes-check (40 s)
   PASS  bench-four-state (28 s)
   PASS  equiv (41 s)
   PASS  same layouts
   make signoff: FAIL in ir-sum lanes-check

The whole runs::

   SIGNOFF PASS mcr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ir drop/VDD fail 5.8351 % (at most 2), 40.8 mV at u_slice3 (513.513, 27.723)
   ir drop/VSS fail 6.3064 % (at most 2), 44.1 mV at u_slice3 (513.513, 28.107)

``lock`` is not applicable outside the project's own folder; ``signoff lock`` passes in the checkout.
The top's IR row is the command's fault that ``signoff/pending`` lists with a ``tool:`` reason, and ``ir-sum`` adds that row's reading to the slice's, so it fails with it::

   error: VDD: the levels' drops add to 6.609%, over 3%
   error: VSS: the levels' drops add to 7.182%, over 3%


Own checks
----------

``make ir-top`` spreads each slice's current over its supply pins::

   VDD: top 1.782% and mcr_slice 0.773% (5.41 mV) add to 2.555% of 3%  pass
   VSS: top 1.919% and mcr_slice 0.875% (6.13 mV) add to 2.794% of 3%  pass

Flat timing passed setup at +10.33 ps at SS and hold at +10.33 ps at FF, with the slices' registers within +6.4 ps of the top's at SS.
Against the second budget set, the egress inputs used at most 74.85% of the cycle against 75% and the outputs 72.43% against 77%, and the egress inputs kept 2.74 ps beyond the hold allowance at SS.
The band and scan ports missed at SS, which ``flat_budget`` in ``signoff/pending`` lists, so the check passed against the list::

   FAIL  func SS: u_slice1 band_out, 23 port(s) over the budget, worst reg_rdata[29] -114.9 (62.6% of 50%)
   FAIL  func SS: u_slice3 scan, 7 port(s) over the budget, worst scan_out[5] -119.9 (59.2% of 46%)
   FAIL  func SS: u_slice1 band_in, 10 port(s) over the budget, worst job_map[57] -25.6 (62.8% of 60%)

The lanes check failed on the listed mixes and job shapes and passed the rest::

   FIGURE lanes_2_balanced_rate_nested 3.600
   FIGURE lanes_3_balanced_rate_nested 5.334
   MISMATCH cycle 40777: jobs without the full port stopped behind it after the jobs {20, 14, 21} {20, 1, 14, 45}
   MISMATCH cycle 41155: two full ports, job {21, 20, 12, 2}: after 300 cycles 23 jobs not taken, 50 copies of the later jobs not delivered

The floorplan check passed 19 rules (slice utilization 63.4%, SLVT 25.5% placed and 24.8% routed in the slice, 18.8% and 25.6% at the top), the clock check 12 of 12 (at most 68.3 ps in the slice and 60.8 ps at the top, at SS), the scan shift all 16 chains, and equivalence both levels.


Before and after
----------------

==================================  ==============================  ==================================
figure                              release 1.2                     release 1.3
==================================  ==============================  ==================================
slice setup / hold (sign-off)       +5.1 / +2.3 ps                  +10.6 / +6.6 ps
top setup / hold (sign-off)         +15.3 / +12.1 ps                +21.1 / +8.4 ps
slice die                           335 x 42.12 um, 14,110 um2      335 x 43.20 um, 14,472 um2
slice utilization after placement   61.6%                           63.4%
slice cells synthesized, placed     39,788, 48,019                  40,315, 50,331
top cells synthesized, placed       14,914, 26,784                  15,070, 45,961
slice power, leakage at TT          84.3 mW, 1.18 mW                85.5 mW, 1.22 mW
top power, leakage at TT            526.4 mW, 2.19 mW               532.0 mW, 2.40 mW
slice IR drop (sign-off)            0.62% / 0.55%                   0.77% / 0.88%
top own IR check, with the slice    2.34% / 2.44%                   2.56% / 2.79%
slice insertion at SS (abstract)    177.4 ps                        199.0 ps
flat timing SS setup / FF hold      +8.4 / +10.9 ps                 +10.3 / +10.3 ps
flat budgets                        every port within the set       band and scan ports over at SS
mutants slice, top                  29 of 30, 27 of 30              28 of 30, 29 of 30
==================================  ==============================  ==================================


What failed or was not checked
------------------------------

* Flat timing's band and scan budgets, listed as ``flat_budget``: the top's ECO stage repairs the 122 slice pins over their share and leaves them over; the slice's insertion rose from 177.4 to 199.0 ps at SS with its held egress strips, and the cause of the top side's longer paths is not found.
* The design review's row N1: two fixes passed in simulation and neither slice routed, so the early-free lane stays, and the lanes check fails on the row's jobs.
* The rates for every bank-balanced sequence (rows N2 and N3): per-port order bounds some sequences for any lane that peels its highest ports first, and three grants a bank do not fit the outline.
* The top holds 26,052 repair buffers (7,921 in release 1.2), most from the route stage's repair of 6,777 wires over the length limit; this was not analysed.
* The slice's release run (``--release``) on the same layouts ended in SIGNOFF PASS with 28 checks passed, ``record`` among them against the renewed figures; the top's ended in SIGNOFF FAIL on the IR tool row alone, with 28 checks passed, as for releases 1.0 to 1.2. ``make handoff`` on commit ``0071993``, with the same layouts, gathered 28 views, 808.8 MB, into ``build/handoff``, with a manifest that names that commit.
* The Murphi models (``make model``), the unit benches and the targeted mutants of release 1.2 were not run.

