Release 1.4
===========

Release 1.3 was a new run of the flow, and release 1.2's power and area recovery, made on release 1.1's layout,
was not part of it: release 1.3 measured 92.58 mW and 9,787.1 um2 against the recovery goals of 91.5 mW and
9,574 um2. Release 1.4 applies the same recovery stages to release 1.3's routed layout. ``flow/recovery.mk`` and
the recovery scripts moved from ``eco/`` into the flow and start from ``build/flow/6_final.odb``, its SPEF and its
chain file, and ``make signoff`` judges ``build/recovery`` with ``signoff/trb.toml``. The two goals, a ``[frozen]``
table against the flow's routed layout and the stages' own bounds went into ``signoff/trb.toml`` at commit
10a0684, before the first run. The RTL, bench, constraints and the flow up to the finishing stage are release
1.3's.

Runs of the recovery
--------------------

Every run below is ``make recovery`` at 8 threads in the project's build folder, whose flow stages are release
1.3's, followed by ``signoff run signoff/trb.toml`` and ``make own-checks`` from the project's folder.

1. Files of commit 10a0684. The size stage found 59,829 of 61,753 timed cells with 30 ps of setup slack at every
   corner in both modes, held 1,665 clock network cells and changed 23,690 cells (2,963 SLVT to LVT, 10,710
   registers and 4,437 LVT logic cells to RVT, 1,118 and 608 one size down, 7,662 gates narrowed), for 9,455.6
   um2. The chains stage took out 267 hold buffers off the scan paths and 1,989 buffers of the old scan paths, and
   cut the hops between clock nets on every chain (for example 678 to 318 on chain 8), for 9,290.8 um2. The place
   stage took the wires off 25,276 nets, added 9 scan repeaters and 7 hold buffers and read FF hold at -28.4 ps by
   its global route. Detailed routing then failed three times::

    [ERROR DRT-1231] Pin u_core.u_writer.g_word\[1\].back_slot\[1\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_core.u_writer.g_word\[2\].head_word\[4\]$_DFF_P_/SE does not have access point
    flow/scripts/recovery_route.sh: line 13:  6552 Segmentation fault

   The third attempt, with the two nets of those pins rerouted from the start, crashed after its third iteration.
   The same attempt run again under gdb crashed at the same place, in an unbounded recursion of the router's
   ``operator<<`` for ``frBlockObject`` called from ``FlexDRConnectivityChecker::check``.

2. Files of commit 2099a5a, from the route stage. The route stage now tries the incremental route once and then
   takes the wires off every signal net but the 1,671 clock nets and routes them all from their guides. The bound
   on rerouted nets went from 32,000 to 62,000 with it. The first attempt stopped on the same DRT-1231; the second
   took the wires off 34,347 nets and routed with no violation and no antenna violation in 1,237 s. The hold stage
   found 16 inputs below 5 ps at FF and put 23 hold buffers in front of them, and the second route was incremental
   (507 s). Cell area 9,294.0 um2. ``signoff run signoff/trb.toml --record`` was stopped after its ``slack`` check
   had failed::

    fail hold/func/FF: -0.003424 ns (at least 0), ft_in_data[188] to u_feedthrough.west_data[188]$_DFF_P_/D; 9 of 25567 endpoints miss

   The feedthrough inputs' budget counts from the ``fabric_clk`` register nearest the clock's mean arrival, and
   sign-off takes an east-column register for it. The hold stage had read the constraints before the extracted
   wires, so it chose another reference register and saw no short input at the west column.

3. Files of commit 19a5f5c, from the hold stage, which now reads the constraints after the extracted wires. It
   found 95 inputs below 5 ps, 78 of them at the west column's data registers, and put 106 hold buffers in front of
   them. The second route was incremental again (509 s, no violation), and the finishing stage traced all 16
   chains (321 flops on each lane chain, 546 on chain 4, 912 or 913 on the core chains)::

    recovery hold: 106 hold buffers in front of 95 inputs
    recovery route: 0 routing violations
    finish: 60536 cells, 9300.0 um2, macros 2247.2 um2, utilization 54.8%, LVT 10.6% RVT 88.4% SLVT 1.0%

   ``signoff run signoff/trb.toml --record -j 8`` at commit 19a5f5c gave::

    PASS  frozen       7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  goals        9 of 9 items passed
    figures: ... cell_area_um2=9300 wire_length_um=4.9584e+05 power_mw=90.22 ... setup_slack_ns=0.017586 hold_slack_ns=0.00458 ...
    SIGNOFF PASS trb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   and wrote the trb rows of ``runs/signoff.csv``. The mutants (30 of 30, 17 of 20, survivors 92, 98 and 109) and
   gatesim (24 of 24) passed in it. ``make own-checks`` passed: the placement gate (0 failed, SLVT 626 of 59,962
   cells, utilization 54.7%), the clock report in both modes, the four-state simulation, the scan shift of all 16
   chains and all 13 hand-off views, with the lane skew reports passing at SS and FF.

==========================================  ===============  ===============
figure                                      release 1.3      release 1.4
==========================================  ===============  ===============
power at SS (goal at most 91.5 mW)          92.58 mW         90.22 mW
leakage at SS                               1.77 mW          1.31 mW
cell area (goal at most 9,574 um2)          9,787.1 um2      9,300.0 um2
placed cells                                62,670           60,536
SLVT share                                  5.8%             1.0%
setup at SS, func and shift                 +7.3, +143.8 ps  +17.6, +131.5 ps
hold at SS, TT and FF, both modes           +23.2, +11.3,    +17.9, +11.0,
                                            +4.7 ps          +4.6 ps
core_clk insertion and skew at SS           319.0, 69.6 ps   319.4, 68.5 ps
worst clock-tree pin slew at SS and FF      54.3, 44.8 ps    55.8, 45.2 ps
lane port skew                              57.9 ps          57.9 ps
static IR drop                              1.97%            1.95%
wire length                                 499,014 um       495,836 um
==========================================  ===============  ===============

Sign-off's ``frozen`` figures for the run: 122 cells added, 2,256 removed, 23,393 resized, none moved and 51,034
nets rerouted, within the bounds of 800, 4,000, 26,000, 0 and 62,000. The size stage touched no cell below 30 ps of
setup slack, and the setup repair of the hold stage found no path below 10 ps. Setup at SS rose from +7.3 to +17.6
ps on the full route; which paths' wires changed was not traced.

A clean checkout at commit 10a0684 had built the flow and the recovery up to the route stage when the first run's
crash was found. It was continued at 2099a5a, where its recovered database and netlist were byte for byte those of
the second run, and stopped during its sign-off.

Clean checkout
--------------

A fresh clone of commit 19a5f5c, with an empty build folder and an empty home (``env -i`` with only ``PATH``,
``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), ran ``make signoff`` at 8 threads: the flow from synthesis
to GDS, the recovery, the project's own checks and ``signoff run signoff/trb.toml -j 8``, in 7,735 seconds, beside
CI and the project's documents work. Its recovery took the same path as run 3 (DRT-1231 at the same pin, then the
full route, 95 short inputs and 106 hold buffers), and its ``6_final.odb``, ``6_final.v``, ``6_final.def`` and chain
file are byte for byte those of run 3. Its GDS differs from run 3's only in the dates of one library and 215
structure header records. The own checks passed, and sign-off failed only the record, since that commit still held
release 1.3's rows::

    fail cell_area_um2: 9300, recorded as 9787.1 (within 196)
    fail power_mw: 90.22, recorded as 92.577 (within 1.85)
    SIGNOFF FAIL trb (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

In the same checkout at commit fdc98f8, which holds run 3's rows and differs from 19a5f5c only in ``runs/`` and the
documents, ``make signoff`` found every stage up to date by its input digests, ran the own checks and the sign-off
command, and ended with exit status 0 after 970 seconds::

    gate: 0 failed
    clock: PASS in func
    clock: PASS in shift
    XSIM PASS
    SCAN PASS
    handoff: all 13 views are in build/recovery/handoff
    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS trb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: own checks and sign-off exit 0

The lock is not compared from the clone's folder; ``signoff run signoff/trb.toml --only lock`` in the project's
folder at commit fdc98f8 gave ``PASS lock 2 of 2``. Release 1.4 is signed off on this run.

``.ci/run`` in a clean clone with an empty home passed at commit a9bac1b in 657 seconds, beside the clean-checkout
``make signoff``, and at commit 888518d, which records that run, in 607 seconds.
