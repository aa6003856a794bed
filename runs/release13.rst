Release 1.3
===========

Release 1.3 mends two faults of release 1.2.1's RTL that no zero-delay simulation showed, and one more that the
review of the mends found. ECO 1's patches are merged into ``rtl/``, ``tb/`` and ``model/``, and the layout is a
new run of the flow from that RTL, so release 1.2's power and area recovery is not part of it. The ECO 1 and
recovery stages stay in ``eco/`` and run at commit 851887a.

Register data behind the acknowledge
------------------------------------

At the edge that started an access, ``trb_reg_port`` loaded the 32 ``reg_rdata`` flops (on the clock gate
``u_rdata_gate``) and set the ack flop. Both outputs are bounded on their own, ``set_max_delay 940
-ignore_clock_latency`` in both modes, so a layout in which a ``reg_rdata`` bit reached its pin after ``reg_ack``
met every constraint. The ack now rises two edges after ``reg_rdata`` is loaded (states ``IDLE``, ``SETTLE``,
``WAIT``, ``ACKED``), at the fifth ``core_clk`` edge after ``reg_req`` rises. Under the same bounds every data bit
settles at its pin at least 2 x 941.17 - 940 = 942 ps, less the skew between the two flops, before ``reg_ack``.
A CTRL write keeps its edges.

The bench now checks at every access of every run that ``reg_rdata`` already holds the access's value at the edge
before ``reg_ack`` rises, and that ``reg_ack`` rises at its stated edge.

Lane reset between clock edges
------------------------------

``rd_valid`` of each lane FIFO was ANDed with a reset synchronizer's output, which asserts at once. When
``rx_rst_n<n>`` fell just before a ``core_clk`` edge, ``lane_pop[n]`` fell between edges, and the ring writer's
held-sample clock gate and its ``in_valid`` flop, which sample it separately and which the lane reset does not
clear, could take different values. With the gate closed and ``in_valid`` set, the sample held from the previous
pop was accepted again at the next carrier position.

The lane reset now reaches each domain only through a two-flop synchronizer that takes both of its edges
(``g_lane[n].u_rx_reset_sync`` on ``rx_clk<n>``, ``g_lane[n].u_fifo.u_rd_lane_sync`` on ``core_clk``). Because the
two sides then see the reset at different times, neither pointer is cleared by it: writes stop, and the read side
discards the FIFO's words one a cycle while it sees the lane in reset. Only a core reset clears the pointers. The
minimum lane reset is 16 ns in ``func``, and ``rx_clk<n>`` must run eight cycles inside a reset that starts with it
stopped.

The feedthrough's data stages had the same kind of path: their clock gate was enabled by the fabric reset
synchronizer's output. They are now stopped from a two-flop synchronizer of ``fabric_rst_n``. The review of these
changes then showed that with the control stages still on the reset synchronizer, the two synchronizers could
resolve a release differently and restart control and data one edge apart. Both now follow the one synchronizer.

The new lane reset proof (``tests/formal/lane_reset.sby``) lets the writer's gate and flop each see a change
within its sampling window as old or new, and passes on the new RTL. On release 1.2.1's FIFO its tasks fail:
``old_edges`` (``rd_valid`` falls between edges), ``old_accept`` (``held`` accepted without its pop) and
``old_twice`` (word 0 accepted twice across a lane reset).

Runs of the flow
----------------

Every run below is ``make finish`` at 8 threads in the project's build folder, followed by the project's own
checks and ``signoff run signoff/trb.toml`` from the project's folder. The machine was shared with the bench, proof,
mutant and CI runs, so the times are long.

1. Files of commit 9fcc4e7 (the first mends). Global route closed the functional mode, and the run was stopped in
   detailed routing when the feedthrough's mend changed the RTL::

    groute: with scan_en at 0, setup at SS WNS 0.0 ps TNS 0.0 ps
    groute: 62828 cells, 9790.7 um2, macros 2247.2 um2, utilization 57.1%, LVT 29.2% RVT 65.1% SLVT 5.7%
    groute: 0 congested routing cells

2. Files of commit bffc3e1, from synthesis to GDS, 0 routing violations. ``signoff run`` with the bench of commit
   eb26d94 passed 27 checks and failed two: ``crossings``, because synthesis had merged bit 3 of each lane's
   binary read pointer with the equal bit 3 of its Gray code and kept the binary name, and ``record``, on the
   figures that the new layout moves. Setup at SS was +20.9 ps, hold at FF +0.7 ps. The own clock report failed::

    clock: func ss clock-tree pin slew at most 103.2 ps at core_clk_branch1_55/A, over 15243 pins
    clock: func ss clock-tree pin slew                     103.2 ps  (0 to 60) FAIL

   Five tree pins were over the 60 ps limit at SS: 103.2 and 81.3 ps at level-1 branch buffers fed by
   ``core_clk_branch2_7``, 77.3 and 67.8 ps at the two level-4 branches on the trunk's net, and 66.5 ps on
   ``core_clk_branch2_7``'s net again. That driver fed eight branch buffers in two bank channels and below the bank
   row. The centroid of the group fell in the row, so the tree builder put the driver at the row's upper edge, 43 um
   from its farthest sink, on 154 um of wire. The trunk's two branches lay 54 um from it for the same reason.

3. Files of commit ea53e78, from the tree stage. Upper branch groups of more than two whose driver the bank row
   moves off the centroid are now split until every sink is within 35 um of the driver (132, 19, 6 and 3 branch
   buffers and two arms, eight stages instead of seven). Trials of other rules, judged on the placed design by the
   reach of every tree net from its driver before routing, were set aside: the same radius at the second level only
   left a level-3 net of 52 um with five sinks, a radius on every group did not close the levels, and splitting
   every group by side of the bank row took nine and ten stages. ``signoff run`` at commit abb4521, with the final
   bench, passed 27 checks and failed ``crossings`` (an entry for ``wr_bin[3]``, which the netlist does not have)
   and ``record``. The own clock report is over the limit at one pin::

    clock: func ss clock-tree pin slew at most 62.8 ps at core_clk_branch4_0/A, over 15257 pins
    clock: func ss clock-tree pin slew                      62.8 ps  (0 to 60) FAIL
    clock: func ff clock-tree pin slew at most 58.3 ps at core_clk_branch4_0/A, over 15257 pins

   The next pin reads 46.2 ps. ``core_clk_branch4_0`` hangs on an arm buffer, ``core_clk_arm0_1``, that the arm
   rule placed in the channel between banks 3 and 4 and that feeds two level-4 branches 60 um apart, 41 um from the
   farther one across banks 2 and 3.

==========================================  ===============  ===============
figure                                      run 2            run 3
==========================================  ===============  ===============
setup at SS, func                           +20.9 ps         +6.7 ps
setup at SS, shift                          --               +145.0 ps
hold at FF, both modes                      +0.7 ps          +5.4 ps
core_clk insertion and skew at SS           319.2, 68.9 ps   319.2, 66.2 ps
core_clk insertion and skew at FF           213.4, 54.9 ps   205.8, 49.9 ps
worst clock-tree pin slew at SS             103.2 ps         62.8 ps
pins over 60 ps at SS                       5                1
power                                       93.36 mW         92.57 mW
cell area                                   9,780.6 um2      9,797.2 um2
static IR drop                              1.98%            1.88%
==========================================  ===============  ===============

The placement gate passed on run 3 (SLVT 3,593 of 62,196 cells, 5.8%; utilization 57.1%), and the scan shift
simulation passed on all 16 chains (lane chains 321 flops, chain 4 546, core chains 912 or 913).

With the crossing entry mended (commit 27026ad), ``signoff run signoff/trb.toml --record -j 8`` at commit 6e3f300 on
run 3's layout gave::

    SIGNOFF PASS trb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the trb rows of ``runs/signoff.csv``. Both mutant draws and gatesim (24 of 24) passed in it. ``make
handoff`` wrote and read back all 13 views, with the lane skew reports passing at SS and FF. The four-state
simulation passed on the RTL with every reset held 16 ns.


4. Files of commit 79229d0, from the tree stage. The trunk's groups now span at most 35 um before the arms are
   built, so each of the three level-4 branches gets its own arm (three arms of one buffer, still eight stages).
   This run was made in a second build folder, from a copy of run 3's stages up to the stitched database, with the
   project's files of commit abb4521 and this change to ``flow/scripts/cts.tcl``, while run 3's sign-off ran. Its
   stage files were then copied into the project's build folder, where ``make finish`` at commit 79229d0 found every
   stage up to date by its input digests. The clock report passed in both modes::

    clock: core_clk ss insertion                           319.0 ps  (0 to 350.0) pass
    clock: core_clk ss skew                                 69.6 ps  (0 to 80.0) pass
    clock: func ss clock-tree pin slew                      54.3 ps  (0 to 60) pass
    clock: func ff clock-tree pin slew                      44.8 ps  (0 to 60) pass
    clock: PASS in func
    clock: PASS in shift

   ``signoff run signoff/trb.toml --record -j 10`` at commit 79229d0 gave::

    SIGNOFF PASS trb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   and wrote the trb rows of ``runs/signoff.csv``. Both mutant draws (first 30 of 30 and 17 of 20, survivors 92,
   98 and 109) and gatesim (24 of 24) passed in it. The placement gate (0 failed, SLVT 3,589 of 62,096 cells,
   5.8%, utilization 57.0%), the scan shift simulation (16 of 16 chains) and ``make handoff`` (all 13 views, lane
   skew reports passing at SS and FF) passed on this layout.

==========================================  ===============  ===============
figure                                      run 3            run 4
==========================================  ===============  ===============
setup at SS, func and shift                 +6.7, +145.0 ps  +7.3, +143.8 ps
hold at SS, TT and FF, both modes           +22.5, +11.3,    +23.2, +11.3,
                                            +5.4 ps          +4.7 ps
core_clk insertion and skew at SS           319.2, 66.2 ps   319.0, 69.6 ps
worst clock-tree pin slew at SS and FF      62.8, 58.3 ps    54.3, 44.8 ps
lane port skew                              56.1 ps          57.9 ps
power                                       92.57 mW         92.58 mW
cell area                                   9,797.2 um2      9,787.1 um2
static IR drop                              1.88%            1.97%
==========================================  ===============  ===============

Release 1.3's figures are those of run 4. A first ``make signoff`` from a clean checkout, at commit 38ca797, was
stopped during synthesis, when run 2's clock report showed that the tree needed another run.

``make formal`` at commit 5529397 passed, 18 tasks ending as expected, in 15 minutes 42 seconds at three jobs on
the shared machine. The drop latency probe at commit abb4521 passed: 232 drops, each report within 24
``core_clk`` edges of its drop or of its lane's restart. CI (``.ci/run`` in a clean clone with an empty home)
passed at commit 27026ad in 1,169 seconds, beside the sign-off and flow runs, at commit bed396c in 596 seconds,
and at commit a3e5e46, which records the clean-checkout run below, in 616 seconds.

Clean checkout
--------------

``make signoff`` at commit 9cc0ef0, in a fresh clone with an empty build folder and an empty home (``env -i`` with
only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``), ran the flow from synthesis to GDS, the
project's own checks, the hand-off views and ``signoff run signoff/trb.toml -j 8``. It ended with exit status 0
after 3,719 seconds at 8 threads, on an otherwise idle machine::

    droute: 0 antenna violations
    droute: 0 routing violations
    gate: slvt_share: 3589 of 62096 cells SLVT (5.8%, limit 25%)
    gate: 0 failed
    clock: core_clk ss insertion                           319.0 ps  (0 to 350.0) pass
    clock: core_clk ss skew                                 69.6 ps  (0 to 80.0) pass
    clock: PASS in func
    clock: PASS in shift
    XSIM PASS
    SCAN PASS
    handoff: all 13 views are in build/flow/handoff
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=92.577 ... setup_slack_ns=0.007257 hold_slack_ns=0.004715 ...
    SIGNOFF PASS trb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: own checks and sign-off exit 0

The record check compares the run's figures with the rows that run 4 wrote at commit 79229d0, and all 16 matched.
The lock check found no locked limits to compare with from the clone's folder; ``signoff run signoff/trb.toml
--only lock`` in the project's folder at commit 9cc0ef0 gave ``PASS lock 2 of 2``. The clean run's netlist
(``6_final.v``), DEF and database are byte for byte those of run 4, and its GDS differs from run 4's only in the
dates of its library and structure headers (191 of 10,491,351 records). The mutant survivors are those of run 4
(92, 98 and 109). Release 1.3 is signed off on this run.
