Release 1.5
===========

Release 1.5 is a new layout of both levels with one defect of the slice mended, the design review's row N1.
Its sources and flow are those of commit ``cbff1b3``; the commits after it change the bench, documents and the renewed ``runs/signoff.csv``, none of which the flow reads.

* A job that met a full port in any peel pair but its last kept the rest of its job in its lane, and later jobs that share one of those ports stopped behind it, until every lane was held and ``job_ready`` fell for the whole block.
* A lane now peels no copy without room: room is kept at the peel rather than at the grant, through a registered peel map (plan, section Peel map).
* The slice synthesizes 26 um2 smaller than release 1.4's, places at 63.6% and routes with no marker; both levels are signed off as before, the slice with SIGNOFF PASS and the top open on the sign-off command's IR check alone.

Cause
-----

A lane peeled a pair only once both slot entries had drained.
With local port 20 full, a job {21, 20, 14} peels 21 and 20 together, the copy for 21 is written and the copy for 20 waits, and the lane keeps 14 in its bitmap and peels no more.
The dispatch adds that bitmap to the older map of every younger lane, which holds 14 back there.
Each job {61, 50, 31, 14, 1} after it then peels every port but 14 and keeps its lane, and after five of them every lane is held.
The bench's new cases show it on the RTL of commit ``1e17a60``, which has the new tests and not the mend::

   NOTE full {20}, job {21, 20, 14}: after 300 cycles 15 beats unsent, 4 counts missing, 86 copies of the later jobs {61, 50, 31, 14, 1} not delivered
   NOTE full {20, 12}, job {21, 20, 12, 2}: after 300 cycles 15 beats unsent, 4 counts missing, 86 copies of the later jobs {61, 50, 31, 2, 1} not delivered
   NOTE full {42}, job {61, 51, 43, 42, 37, 29, 10}: after 300 cycles 15 beats unsent, 4 counts missing, 86 copies of the later jobs {52, 37, 23, 17, 15} not delivered

Release 1.3's repair, which frees a lane early only when every copy left in its slot is sure of room, covered the job loaded behind a waiting pair and not the rest of the waiting job itself.

Fix
---

Every copy that enters a slot must have room, so that no slot entry waits for the egress side.
The slice registers a peel map from the queue banks' flags and the slot entries.
An ample port, with a reserved count of at most 20, is in it.
Another port with room is in it only while no slot entry waits for a port of its bank that is not ample, and at most every other cycle, so that its copy is the only one in flight.
A lane holds back the ports outside the map as it holds back an older lane's ports, so a full port stays in its bitmap, where it stops only the later jobs that include it.
The crossbar then needs no room check, and the lanes lose their ample map and the sure flags of their slot entries, which the early reload no longer needs.

Three forms were laid out, each as the slice alone from the flow of release 1.4 at eight threads with an empty build folder.

====================================  ==========  ======  ================================  ===============  ===============
form                                  synthesis   placed  global route                      detailed route   ECO stage
====================================  ==========  ======  ================================  ===============  ===============
map from the current flags, with      +56.2 um2   65.2%   failed, 30.9% of the die over,    --               --
sure flags kept in the slots                              318% at the tightest
map from the current flags, room      +25.2 um2   64.9%   28.9% over, 127% at the tightest  0 markers after  -46.9 ps, TNS
check out of the crossbar                                                                   the second call  -2,505 ps
registered map (release 1.5)          -26.0 um2   63.6%   26.7% over, 125% at the tightest  0 markers after  +1.6 / +5.3 ps
                                                                                            the second call
====================================  ==========  ======  ================================  ===============  ===============

Synthesis is against release 1.4's slice (7,674.5 um2), and placement is the detailed placer's utilization (64.2% for release 1.4's slice).

* The first form kept the lanes' ample map for the sure flags and added the peel map beside it, 128 bits into every lane, and its congestion at the western macro group stopped global route.
* The second computed each sure flag afresh from the slot entries' one-hot rows and the banks' flags, and took the room check out of the crossbar's requests, which paid for it. It routed, but the map started the peel loop: the worst path at the ECO stage ran from ``g_bank[6].u_bank.port_ample[6]`` through four repeaters over 85 ps of wire and 130 ps of the map's logic into the find, and missed setup by 46.9 ps.
* The third registers the map. The one cycle that it lags is what the every-other-cycle rule and the limit of 20 allow for, since the reserved count can grow by one grant in that cycle. The find again starts from registers in the lanes, and the slice's worst setup path at the ECO stage is an egress request input.

The lanes check and the bench were run on each form, and all three passed the new cases.

Mutants
-------

The slice's whole sign-off run on commit ``cbff1b3`` passed with 26 of 30 mutants caught and 18 of 20 in control logic, and two of the survivors were new, both in the peel map:

* mutant 8, ``mcr_slice.sv`` line 173, bit 0 of ``entry_row[entry] & ~port_ample[bank]`` stuck at 0 in ``tight_waiting``;
* mutant 20, ``mcr_peel_lane.sv`` line 177, ``g_lane[2].u_lane.slot_row[8]`` inverted.

Each hides a waiting entry for a row-0 port from the map, so that two copies of a near-full port can be in flight for its last place, and no bench run brought a row-0 port to its last place while several lanes held copies for it.
The bench's ``port_hold`` run now ends with single pulls of slice 1's ports 0 to 7 and 10 while every lane holds jobs for them all, and then, lane by lane, one free place of each row-0 port raced for by two jobs back to back, with the copy in either slot entry (commit ``0920898``).
In copies of the RTL with the faults put in, it failed on each of the 96 (bank, entry) instances of mutant 8, on mutant 20, and with the every-other-cycle rule or the whole of ``tight_waiting`` left out, each time with a descriptor overwritten at the port::

   MISMATCH cycle 14207: port 71 (slice 1 local 7) delivered d0000029, expected d0000009

The whole sign-off run of the release build then caught 28 of 30 and 18 of 20, and the four survivors are those that the plan explains (section Mutants that no run kills).
The Murphi model of the slice pipeline follows the peel map too, with an assertion on room at every grant, and its broken variants without the every-other-cycle rule, without ``tight_waiting`` or with the room read from the queue alone each fail on it (``make model``, 15 of 15 cases as expected).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on a clone of commit ``bc8ce05`` in an empty home folder and an empty build folder, and built both levels first.
Its layouts are those of a first run on commit ``cbff1b3`` (slice DEF SHA-256 ``ec561375c39e...``, top ``753d359d176e...``), whose results differed only in the slice's mutants.

==================================  ==============================  ==============================
figure                              release 1.4                     release 1.5
==================================  ==============================  ==============================
slice verdict                       SIGNOFF PASS, 27 passed         SIGNOFF PASS, 27 passed
slice setup at SS / hold at FF      +10.6 / +6.6 ps                 +2.3 / +5.3 ps
slice IR drop, VDD / VSS            0.77% / 0.88%                   0.84% / 0.96%
slice power, leakage at TT          85.5 mW, 1.22 mW                85.5 mW, 1.21 mW
slice mutants                       28 of 30, 18 of 20              28 of 30, 18 of 20
slice synthesized, placed cells     40,315, 50,331                  40,408, 50,186
slice utilization over the rows     63.4%                           62.7%
top verdict                         SIGNOFF OPEN, ``ir`` alone      SIGNOFF OPEN, ``ir`` alone
top setup at SS / hold at FF        +26.8 / +14.4 ps                +21.0 / +15.1 ps
top power, leakage at TT            531.0 mW, 2.17 mW               530.9 mW, 2.18 mW
top IR drop (sign-off), VDD / VSS   5.84% / 6.31%                   5.83% / 6.31%
flat timing, setup SS / hold FF     +11.4 / +10.3 ps                +21.2 / +10.4 ps
egress inputs, outputs              73.8% of 75%, 72.0% of 77%      73.7% of 75%, 73.1% of 77%
band inputs, outputs                54.2% of 60%, 44.8% of 50%      55.7% of 60%, 43.5% of 50%
scan outputs, inputs                42.6% of 46%, 49.4% of 55%      42.3% of 46%, 49.7% of 55%
own IR check, top with the slice    2.56% / 2.79%                   2.62% / 2.87%
==================================  ==============================  ==============================

The verdict lines and the IR rows of the two whole runs::

   SIGNOFF PASS mcr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 1032 s
   drop/VDD 5.8346 % (at most 2), 40.8 mV at u_slice3 (513.513, 27.723)
   drop/VSS 6.3059 % (at most 2), 44.1 mV at u_slice3 (513.513, 28.107)
   make signoff: FAIL in ir-sum lanes-check

.. image:: img/slice_final_1_5.png
   :alt: Routed slice of release 1.5, with the queue macros at both ends and the lanes between

.. image:: img/top_final_1_5.png
   :alt: Routed top of release 1.5

The slice's worst setup path at SS is now ``reg_valid`` to ``u_regs.access_valid``, an input with a band budget of 60%, which flat timing reads at 55.7% of the cycle at most.
Its hold at FF is set by ``egr_req_port[16]`` to its request register, and flat timing keeps the egress inputs 3.9 ps beyond the 20 ps hold allowance.

The run ended ``FAIL in ir-sum lanes-check``, both listed in ``signoff/pending``.
``ir-sum`` carries the top's IR tool row, and the lanes check fails on the nested mix alone (3.600 at two lanes and 5.334 at three, the design review's row N2); every full-port case, the two full ports, the wide job and the room race passed at both lane counts.
Every other step passed: the top's own IR check, flat timing with nothing pending, the scan shift of all 16 chains, the floorplan check (19 rules), the spare table, the clock check (12 of 12, at most 68.3 ps in the slice and 63.0 ps at the top), the four-state bench and equivalence at both levels, and the layouts were the same at the end.

Release runs
------------

The top's release run (``--release``) ran on the same clone and layouts at commit ``bce854b``, with its own output folder, in 36 min::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

It failed on its IR row alone, which a release run does not excuse by its ``tool:`` reason, as in releases 1.0 to 1.4.
The slice's release run on the same clone, in 15 min::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A first start of the slice's run stopped when the machine's disk filled, and it was run again once old build folders were removed.

``make handoff`` on commit ``bce854b``, in the same build folder, gathered 28 views (771.3 MB) in 30 s without rebuilding a level.

Other runs
----------

* CI (``.ci/run``) on a clean clone of commit ``bce854b`` with an empty home folder passed 15 of 15 steps in 1,032 s and built the same DEFs.
* ``make model``: 15 of 15 cases as expected in 3 min 13 s, on the model of commit ``9a6ef75``.
* The bench's twelve runs pass in the two-state simulator, and in the four-state one within ``make signoff``; the unit benches of the top and the slice and the top's lint pass on the RTL of commit ``cbff1b3``.

Not run or not met
------------------

* The Murphi model checks the dependency masks and the peel map's ample branch only at queue depth 4 with the jobs {0} and {0, 2}; the full job set at that depth, and any depth above it, did not finish within the time limit.
* The nested mix still misses at two and three lanes (``lanes_check``, row N2), and the top's sign-off IR check stays pending with its ``tool:`` reason, ``ir-sum`` with it.
* The slice's setup margin at SS fell from 10.6 to 2.3 ps, on the ``reg_valid`` input, which flat timing reads within its band budget.
* Release 1.2's targeted mutants (``make eco-mutants``) belong to commit ``cf92c6b`` and were not run.
