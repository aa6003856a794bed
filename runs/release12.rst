Release 1.2
===========

Release 1.2 is release 1.1 with its power and area recovered by the stages of *Power and area recovery*, with the
same function. Its layout is ``build/recovery/6_final.gds`` and its hand-off views are in ``build/recovery/handoff``,
both from the recovery's fourth run. Its release 1.0 and ECO 1 stages are those that ``make signoff`` built in a
clean checkout of commit 1c10219, whose inputs have the same digests at commit 35074cd; its recovery stages ran on
the files of commit 35074cd. Commit 817b662 adds the record rows and the layout picture, and changes no file that a
stage reads.

The fourth run
==============

Each step ran at 8 threads on this machine (15 cores), in the build folder of the clean checkout below, with the
project's files of commit 35074cd, and the sign-off runs from the project's folder, where the lock is compared.

1. ``make recovery`` reran every recovery stage from the size stage on (size 7 minutes, chains 2, place 7, detailed
   route 47 in two attempts, hold repair 8, second detailed route 13, finish and GDS 3), since the size stage's
   script had changed.
2. ``signoff run signoff/trb_recovery.toml -j 8`` passed 28 checks and met both goals, 91.008 mW and 9,381.5 um2.
   It failed ``goals`` only on the two pending rows, under which nothing failed any more, and ``record`` on the
   third run's cell area in ``runs/signoff.csv``. ``make recovery-own-checks`` passed (gate, clock report in both
   modes, XSIM PASS, SCAN PASS, 13 hand-off views), and ``make recovery-measure RECOVERY_MEASURED=final`` wrote
   the group table of ``runs/recovery.rst``.
3. Commit 35074cd took the two rows out of ``signoff/pending``. ``signoff run signoff/trb_recovery.toml --record``
   then gave SIGNOFF PASS, 29 passed, and wrote the 14 rows that commit 817b662 holds.
4. At commit 817b662, ``signoff run signoff/trb_recovery.toml --release -j 8`` gave SIGNOFF PASS, 30 passed,
   with the goals (9 of 9) and the record (16 of 16) passing and nothing open; not applicable: antenna, rebuilt,
   levels, faults.
5. On the same build, with the same sign-off command, ``signoff run signoff/trb.toml -j 4`` gave SIGNOFF PASS, 29
   passed, and ``signoff run signoff/trb_eco1.toml -j 4`` SIGNOFF PASS, 30 passed, each with its record compared
   and passing, and the lock compared.

``make signoff`` from an empty build folder was not run at the new commits: it would have repeated release 1.0's
and ECO 1's stages, whose inputs did not change, and taken about four hours. Its recovery stages are exactly those
of step 1.

The third run: the clean checkout at 1c10219
============================================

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

``.ci/run`` on a clean clone with an empty home passed at commit 1c10219 (17 minutes 49 seconds), at commit f05a9c1
(21 minutes 28 seconds) and at commit 9032131 (15 minutes 48 seconds): ``ci: function exit 0, flow exit 0``.
At commit 817b662 it passed in 23 minutes 16 seconds, beside the release sign-off run, and at commit 129dcd1 in 20
minutes 22 seconds.
