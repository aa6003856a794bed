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

``make signoff`` from an empty build folder was not run at the new commits then. The clean rebuild below ran it at
commit ed989a0.

The clean rebuild at ed989a0
============================

A clean checkout of commit ed989a0, the last commit of release 1.2, lay in a folder of its own outside the project's
folder, with its build folder linked to an empty folder and an empty home. ``make signoff`` ran there at 8 threads
from 01:18 to 05:59 UTC, 280 minutes 36 seconds, with exit 0. It took longer than the 224 minutes at 1c10219
because mutant runs, a formal proof and a CI run shared the machine for part of it::

    SIGNOFF PASS trb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trb_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS trb_recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: own checks and sign-off of all three configurations exit 0

The own checks passed on all three layouts: the placement gate (0 failed), the clock report in both modes, XSIM
PASS and SCAN PASS, and all 13 hand-off views of the recovered layout written and read back (``eco1: own checks
exit 0``, ``recovery: own checks exit 0``). The lock is not applicable outside the project's folder.

Every figure of the three sign-off runs, 119, 124 and 124, equals that of the runs on release 1.2's working build
(step 5 of the fourth run for ``signoff/trb.toml`` and ``signoff/trb_eco1.toml``, and the record run of step 3),
except the RTL simulation time. So
every figure in ``runs/signoff.csv`` and in the README matches, and no figure differs beyond the record check's
tolerance. The final DEF and netlist of release 1.0, ECO 1 and the recovery are byte for byte those of the working
build, and every ``clock:`` line of the six clock reports is the same.

Release 1.2.1 at 851887a
========================

Release 1.2.1 changes the testbench, the ECO's bench patch, the drop latency probe, ``make formal`` and the
documents, and no RTL, constraint or flow script (``runs/verification121.rst``). The flow stages do not read the
bench, so ``make signoff`` at commit 851887a in the same checkout's build folder reused every flow stage by its
digest and repeated only the patched copy of the sources, the sign-off runs and the own checks.

That ``make signoff`` ran from 05:59 to 07:20 UTC, 80 minutes 33 seconds, with exit 0, and built no flow stage::

    SIGNOFF PASS trb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trb_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS trb_recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: own checks and sign-off of all three configurations exit 0

The own checks passed again on all three layouts (gate 0 failed, clock report in both modes, XSIM PASS, SCAN PASS,
13 hand-off views). The new bench passed in every configuration, on the RTL and on the netlists, and every figure
but the RTL simulation time equals the clean rebuild's.

From the project's folder at commit 851887a, where the lock is compared, with its build folder linked to the clean
checkout's, ``signoff run signoff/trb_recovery.toml --release -j 8`` ran from 05:59 to 06:26 UTC beside that
``make signoff``::

    SIGNOFF PASS trb_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report has ``release`` true and nothing open or not run. The new bench passed on the synthesized and final
netlists from three random starts and from all ones (gatesim, 24 of 24), and every figure equals the record.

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
minutes 22 seconds. For release 1.2.1 it passed at commit 851887a in 22 minutes 14 seconds and at commit b8ae305 in
21 minutes 2 seconds, each beside a back-end run.
