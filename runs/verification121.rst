Release 1.2.1 verification
==========================

Release 1.2.1 adds three phases to the testbench, a proof of the drop report's bound and a change to the drop
latency probe. The RTL, constraints and flow are release 1.2's. Unless a line says otherwise, the runs below are
``signoff run`` at commit 4303d68 from the project's folder, where the lock is compared, at two jobs each with three
runs side by side.

Lane FIFO backlog (mutant 17)
-----------------------------

Mutant 17 of the second draw enables lane 2's entry 0 with entry 4. The registers run now ends with every carrier
at RATE 0x28000 on ramp samples and ``core_clk`` stopped for exactly 10 ns, five lane cycles, at an edge clear of
every lane clock edge. It repeats until each lane's first stopped sample has fallen at every entry, which took 8
stops::

    registers: 8 stops of core_clk for 10.0 ns, at least 5 samples of each lane in each, the first at all 8 counts

On the mutant, in all three configurations (``mutants/runs/17.log`` of the ``--seed 2`` runs)::

    [   10870.9 ns] BENCH FAIL: carrier 10 output 13: expected I -31438 Q 20515 tsymbol 0, seen I -31428 Q 20515 tsymbol 0

A scratch copy of the bench with an 8 ns stop failed its own precondition, as it must::

    BENCH FAIL: lane 0 gave 4 rising and 4 falling edges while core_clk stopped for 8.0 ns, expected at least 5

A probe bound inside the FIFO in a scratch build, not committed, saw at most six words really held and seven as
the write side saw them, with no drop, and 7 writes of entry 4 over an unread entry 0 on lane 2.

Late silent move (mutant 28)
----------------------------

The enable run's sweep now finds the window that each enable's first outputs show, 2 (w - 32) when the move for the
trial's word w was made before the apply edge and 2 (w - 33) when it was not. A window one word behind counts as a
late move when another trial, whose even half went out no later before its reference edge, showed the move made by
one edge later. The run fails if no trial counts::

    enable: 154 enables showed their window: 52 moved for the trial's word and 102 one word behind, 9 of those over a due move

All nine hits are at edge 15. A scratch copy that swept edges 5 to 14 only failed with ``BENCH FAIL: no enable was
applied over a due silent move of the swept carrier``. Mutant 28 of the first draw is still caught, by the same
overflow bit check as before, at edge 15.

The bench also printed ``BENCH PASS`` when a check failed in the run's last time step. It now prints it only when
nothing failed.

Drop with the lane clock stopped
--------------------------------

The patched overflow run gained a last phase. Lane 2 sends alone into its full FIFO with ``core_clk`` stopped, and
its clock stops before ``core_clk`` restarts. From ``signoff/trb_eco1.toml``'s run::

    overflow: lane 2 sent 21 samples with core_clk stopped, so at least 13 met a full FIFO, then its clock stopped
    overflow: nothing reported over 1000 core_clk cycles with rx_clk2 stopped after the drop
    overflow: drop reported 1 to 10 core_clk cycles after rx_clk2 restarted, within 200
    overflow: nothing reported over 1000 core_clk cycles of lane 2 reset with its clock stopped after a drop
    overflow: lane 2 reset during the stop cleared the report with the FIFO, its carriers undisturbed since

Each check failed once on a bad input, in scratch builds of the bench with faults switched on by plusarg:

=======================================  ===================================================================
Bad input                                Failing line
=======================================  ===================================================================
release 1.0's RTL, earlier checks off    ``drop before the stop of rx_clk2 not reported to an access at core_clk
                                         edge 39384, 200 cycles after the lane restarted``
bound and poll step of 9                 ``... not reported to an access at core_clk edge 39347, 9 cycles after
                                         the lane restarted``
a report from the waiting flag           ``OVERFLOW_ALL 00004444 100 core_clk cycles into the stop of rx_clk2
                                         after a drop, expected nothing reported``
a lane clear at the reset's start        ``OVERFLOW_ALL 00004444 100 core_clk cycles into the stop of rx_clk2
                                         in a lane reset after a drop, ...``
no lane clear bits                       ``... register 51 reads 00000000, expected 00004444``
lane 2's clear also sets lane 3's bits   ``... register 51 reads 0000cccc, expected 00004444``
the flag kept across the lane reset      ``stale report: OVERFLOW_ALL 00004444 100 core_clk cycles after rx_clk2
                                         restarted, ...``
the lane sends for 12 ns only            ``precondition: lane 2 sent 7 samples with core_clk stopped, no more
                                         than its 8 FIFO entries``
the reset released after 2 edges         ``precondition: rx_clk2 rose 2 times in the lane reset, fewer than
                                         four whole cycles``
=======================================  ===================================================================

Two sub-checks had no failing input of their own: the ``STATUS[c]`` part of the four-bit check, and the check that
a poll reads either 0 or the lane's mask. Releasing the lane reset while the clock is still stopped, against
*TRB interface*, Resets, trips the FIFO's own assertion ``rd_count_seen <= 8`` before any check of the bench.

*TRB interface*, Lane FIFO drops, was completed before the phase was written: a lane reset can start in the stop,
the clock must run four cycles before it ends, and the report is readable within 200 cycles of the restart. A FIFO
that was full at the stop still looks full for two edges after the restart, since the write side's copy of the
read pointer moves only on lane clock edges, so the first samples after the restart can be dropped too.

The drop latency probe then failed, because it held a report that waited across the stop to 200 cycles from its
drop (``PROBE FAIL: 120 drops, a report landed 1164 core_clk edges after its drop, over the bound of 200``). It now
times such a report from the restart. ``eco/tests/drop_latency_probe.sh`` on the patched bench::

    PROBE lane 2: 120 drops (108 with core_clk stopped), 92 reported by their own word, 28 by a lane clear, 0 never
    PROBE lane 2: with core_clk running, the report landed at most 14 core_clk edges after the drop (at 32473.7 ns)
    PROBE lane 2: 27 drops waited across a stop of the lane clock, reported at most 52 core_clk edges after its restart
    PROBE PASS: 120 drops, every report within 52 core_clk edges of its drop or its lane's restart, bound 200

With the bound set to 40 in a scratch copy it failed: ``PROBE FAIL: 120 drops, a report landed 52 core_clk edges
after its drop or its lane's restart, over the bound of 40``.

Drop report bound proof
-----------------------

``make formal`` now runs ``tests/formal/drop_report.sby`` after the clear proof, on the patched copy. Its
assumptions are in *TRB timing-recovery elastic sample buffer*, section Report latency. The run that passed (exit
0, 22 minutes 53 seconds in all, at two threads, beside a back-end run at eight):

=========  ==============================  =========  ==================================================
Task       Engine                          Result     Time
=========  ==============================  =========  ==================================================
step1      smtbmc z3, k-induction depth 6  PASS       7 min 10 s
step2      smtbmc z3, k-induction depth 6  PASS       5 min 14 s (20 s alone)
prove      abc pdr, aigsmt z3, bound 200   PASS       5 min 14 s (0.02 s alone)
short      abc pdr, bound 16               FAIL, as   4 min 53 s, counterexample of 92 steps (46
                                           expected   ``core_clk`` cycles), flagged word popped at edge 15
reach      smtbmc z3 from reset            FAIL, as   7 min 46 s, a drop and its report at step 87
                                           expected
=========  ==============================  =========  ==================================================

The times of step2 and prove include waiting for step1 in the same job. The clear proof in the same run took 15
minutes 5 seconds under the load, against 7 minutes 20 seconds alone. ``make formal`` at commit 851887a, from the
project's folder beside the CI run and a back-end run, ended with exit 0 in 19 minutes 35 seconds: the clear proof
PASS in 10 minutes 7 seconds, then step1, step2 and prove PASS and short and reach FAIL as expected, in 9 minutes 27
seconds.

The whole writer did not converge: with only its ports and two internal nets cut, abc pdr ran for about 25 minutes
at two threads and proved 7 of 11 properties, the FIFO's own and the flag's, but not the latency. The proof
therefore cuts the writer's word queue, head position and move grants, and assumes a head wait of at most 18
cycles. A bound of 188 passes, and 187 was undecided after 10 minutes, so the smallest bound was not found. With a
head wait of 19 the chain still proves 200. A ``cover`` of the report in smtbmc z3 did not finish one step at depth
101 in 5 minutes, so reachability is the ``reach`` task, which must fail.

Mutant draws
------------

=====================  =============================  =============================  ============================
Configuration          First draw                     Second draw (``--seed 2``)     Coverage, lines and branches
=====================  =============================  =============================  ============================
``trb.toml``           30 of 30, 17 of 20;            29 of 30, 17 of 20;            99.7% (722 of 724), 99.5%
                       survivors 92, 98, 109          survivors 18, 94, 97, 108      (205 of 206)
``trb_eco1.toml``      the same                       the same                       99.7% (729 of 731), 99.5%
                                                                                     (209 of 210)
``trb_recovery.toml``  the same                       the same                       the same as ECO 1
=====================  =============================  =============================  ============================

Before these runs the second draw was 28 of 30 with mutant 17 surviving. Each survivor has a row in the plan's
mutant tables. The 12 runs took 16.4, 16.4 and 17.4 seconds together (``rtl_simulation_s``) in the three
configurations, against 40.

Not run or open
---------------

* The gate-level runs of the new bench were not part of these runs. They passed in ``signoff run
  signoff/trb_recovery.toml --release`` at commit 851887a (``runs/release12.rst``).
* The proof's head wait of 18 cycles rests on the plan's count, which is not proved.
* The backlog phase stays one word below a drop, and covers every entry only because the entries are used in turn.
* The cover point compares trials with each other and assumes that a sample's way from the lane to the writer
  depends only on when it was sent.
* In the patched overflow run, carriers 2 and 6 stay on the drop phase's looser check to the end of the run.
