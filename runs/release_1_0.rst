Release 1.0
===========

Release 1.0 is cut from the build of commit ``14442fc``'s flow (build ``e10``), which a clean checkout of later commits rebuilds with the same DEF at both levels (SHA-256 ``2ddb9d5c902c...`` for the slice and ``8f0b5c05e591...`` for the top, compared after a CI run from a clean clone).
Commits after ``14442fc`` change documents, the pending list's text, the CI gate and the floorplan check, and no stage of the flow.
The release runs were made with ``signoff run --release`` on commit ``46de8e2``, each into a folder of its own.

Verdicts
--------

==========  ==========================  =====================================================================
level       verdict                     open or failed
==========  ==========================  =====================================================================
mcr_slice   SIGNOFF PASS, 29 passed     nothing
mcr_top     SIGNOFF FAIL, 29 passed     ``ir``: the command's lumped IR check, pending with a ``tool:`` reason
==========  ==========================  =====================================================================

With ``--release`` nothing may be open, so the top's pending IR row fails where the plain run of the same layout gave SIGNOFF OPEN::

   SIGNOFF PASS mcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1357 s
        fail drop/VDD: 5.7734 % (at most 2), 40.4 mV at u_slice3 (513.513, 26.643) [open: tool: ...]
        fail drop/VSS: 6.2744 % (at most 2), 43.9 mV at u_slice3 (513.513, 27.027) [open: tool: ...]
   SIGNOFF FAIL mcr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Both runs passed ``record`` against runs/signoff.csv.
The top's figures: setup +4.6 ps at SS, hold +6.5 ps at FF, 526.5 mW, 232,671 um2, 14,951 synthesized cells.
The slice's: setup +0.4 ps at SS, hold +2.1 ps at FF, 84.4 mW, 14,110 um2, IR drop 0.53%.

The project's own checks
------------------------

On the same build:

==========================  ====================================================================
check                       result
==========================  ====================================================================
``make ir-top``             PASS: 1.73% on VDD and 1.89% on VSS, 2.26% and 2.40% with the slice
``make flat-timing``        slack +0.8 ps at SS and +12.8 ps at FF; ports over the first budgets, pending as ``flat_budget``
``make clock-check``        PASS: 12 of 12, worst slew 69.8 ps
``make floorplan-check``    PASS: 19 of 19, routed SLVT share 24.1% and 29.6%
``make lanes-check``        PASS: 4.000 and 6.000 copies per cycle at 2 and 3 lanes
``make bench-four-state``   PASS: 12 runs
``make scan-shift``         PASS in the CI run from a clean clone
equivalence                 PASS at both levels in the CI run and in sign-off
==========================  ====================================================================

``make handoff-collect`` gathered 27 views (742 MB) with their manifest from this build, after ``make handoff-extract`` extracted the TT parasitics.

make signoff from a clean checkout
----------------------------------

``make signoff`` then ran from a clean clone of commit ``6c26c97`` (build folder empty, 8 threads, ``SIGNOFF_JOBS=8``) in 69 minutes.
It rebuilt both levels to the same DEFs as above and gave the same verdicts::

   SIGNOFF PASS mcr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mcr_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   ir top: PASS
   lanes 2: PASS
   lanes 3: PASS
   clocks: 12 passed, 0 failed

The bench's twelve runs passed in the four-state simulator.
``lock`` did not apply there, because the clone has no locked limits beside it, and it passed in the release runs.

Not done
--------

* The top is not signed off while the command's IR check stands as it is.
