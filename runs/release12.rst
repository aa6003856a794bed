Release 1.2
===========

Release 1.2 is release 1.1 with its power and area recovered by the stages of *Power and area recovery*, with the
same function. Its layout is ``build/recovery/6_final.gds`` and its hand-off views are in ``build/recovery/handoff``.
The build inputs are those of commit 1c10219; commit f05a9c1 adds the recovered layout's record rows in
``runs/signoff.csv``, the final figures of the two pending rows and the layout picture, and changes no file that a
stage reads.

The clean checkout
==================

The clean checkout lay in a folder of its own, outside the project's folder, with an empty build folder and an
empty home, at 8 threads on this machine (15 cores).

1. At commit 1c10219, ``make signoff`` ran in 224 minutes: release 1.0 from synthesis to GDS (77 minutes), ECO 1
   on it, the recovery on ECO 1's layout, ``signoff run`` on the three configurations, the project's own checks on
   the three layouts and the hand-off views of the recovered layout::

    SIGNOFF PASS trb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trb_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL trb_recovery (not signed off): 27 passed; failed: record; open: goals; not applicable: lock,
      antenna, rebuilt, levels, faults
    signoff: own checks and sign-off of all three configurations exit 1

   The own checks passed on every layout: the placement gate (0 failed), the clock report in both modes, the
   four-state simulation (XSIM PASS) and the scan shift (SCAN PASS) on release 1.0's, ECO 1's and the recovered
   layout, and all 13 hand-off views of the recovered layout written and read back (``recovery: own checks exit
   0``). The exit status of 1 comes from ``signoff/trb_recovery.toml`` alone. Its ``record`` check failed because
   ``runs/signoff.csv`` had no row for it yet, and its ``goals`` were open on ``power_mw`` (91.805 mW, at most 91.5)
   and ``cell_area_um2`` (9,673.3 um2, at most 9,574), which stand in ``signoff/pending``.

2. ``signoff run signoff/trb_recovery.toml --record`` on that build, from the project's folder, where the lock is
   compared, wrote the 14 rows: SIGNOFF OPEN, 28 passed, only the goals open. Commit f05a9c1 holds them.

3. At commit f05a9c1 in the clean checkout, ``signoff run signoff/trb_recovery.toml -j 8 --out
   build/signoff/trb_recovery``, the command that ``make signoff`` runs for it, on the same build::

    OPEN  goals        7 of 9 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN trb_recovery (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt,
      levels, faults

   The record check now compared the figures with the committed rows and passed, and the lock was not applicable,
   as the checkout lay outside the project's folder. Of its 124 figures, all but the RTL simulation time equal
   those of the record run in step 2.

The whole ``make signoff`` was not run again at commit f05a9c1, since no stage input changed and it would have
repeated the 224 minutes; its stages are those of step 1.

``signoff run signoff/trb_recovery.toml --release`` was not run: with the two goals open it cannot pass. Release 1.2
is therefore not signed off on ``power_mw`` and ``cell_area_um2``; every release 1.1 target holds on it.

CI
==

``.ci/run`` on a clean clone with an empty home passed at commit 1c10219 (17 minutes 49 seconds) and at commit f05a9c1 (21 minutes 28 seconds): ``ci: function exit 0, flow exit 0``.
