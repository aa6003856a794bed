=================
TRB design review
=================

The plan was checked before any design work, independently of its writing. Concrete cases were worked through it
by hand, its budgets were recomputed, and only the faults that could be shown with a failing case were reported.
The plan was then fixed for every finding. Rows R1 to R12 are the findings of *Design review of the TRB plan*,
each from the section of the same number. Rows R13 to R17 were found later, against the fixed plan, and are kept in
the same form. Rows R18 to R24 are the findings of the review of ECO 1, made before the patch against the
requirements, the plan and the change, and R25 was found on the first ECO layout. R26 was found by a surviving
mutant of the second draw and closed in release 1.2.1. R27 and R28 are faults of the RTL up to release 1.2.1,
closed in release 1.3. R29 to R33 are the findings of the review of those changes, made against the requirements,
the plan and the interface.

The last column names what covers each case. Bench runs are named as in ``design.json`` (``test=NAME`` of the
testbench ``trb_tb``). SVA in the RTL are concurrent assertions inside the modules, checked in every bench run and
in every gate-level run of the sign-off command. Where a case is only partly covered, the column says what is
missing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Carrier 5 issues in slot 5, but its history and correction write-backs land in the cycles of slots 0 and
       8, while its state gate was opened by slot 5 alone. Both writes are lost and the loop never locks. A
       whole-state write-back would also undo a later phase advance.
     - high
     - State is written by field, each by the stage that owns it, and the carrier number travels with the data.
       Each carrier's gate is enabled by the OR of all its writers and the reset.
     - SVA in ``trb_timing_loop`` check that every advance, history and loop write-back comes from an issue of
       its own carrier, and that every issue advances its phase once and writes its history and correction. SVA
       in ``trb_carrier_state`` check that the phase changes only by an advance, a move or an enable.
       ``test=loop_lock`` compares every output and the lock bits with the model. Covered.
   * - R2
     - During ``core_rst_n`` the wheel stays at slot 0, so the gates of carriers 1 to 15 never open and their
       synchronous reset is never taken. Their state is unknown after release, and ``m_axis_tvalid`` becomes
       unknown 11 cycles later.
     - high
     - Every clock gate's enable includes its domain's synchronized reset.
     - The four-state simulation ``scripts/xsim.sh``, which ``make signoff`` runs on the RTL, holds every reset
       8 ns from an unknown state and then finds no control output unknown. ``test=all_resets`` asserts all resets
       at their minimum lengths from a random state. The sign-off gate-level runs repeat every bench run on the
       final netlist from three random starts and from all ones. Covered. The four-state simulation has run on
       the RTL only.
   * - R3
     - With only a registered copy of TREADY, a falling TREADY pops a sample that is not taken, and a rising one
       presents a sample twice. Every stall loses one sample and repeats another.
     - high
     - A two-entry skid buffer enabled directly by ``m_axis_tready`` is counted in the credits, and the queue sees
       only the registered copy.
     - ``test=backpressure`` drives ``m_axis_tready`` at random and compares every carrier's outputs with the
       model for loss and repetition. The bench's AXI4-Stream assertion holds the beat and ``m_axis_tvalid``
       while ``m_axis_tready`` is low. Covered.
   * - R4
     - The SRAM's synchronous read takes two cycles, not one, which moved the last write-back to 21 cycles after
       the issue, over the 20-cycle loop.
     - medium
     - Bank select and alignment are merged into one stage at E3, which picks the four samples directly from the
       eight registered words.
     - SVA in ``trb_timing_loop`` check that every write-back comes from an issue of its own carrier, the last
       at E19, and that the previous correction is written by E3. ``test=loop_lock`` runs the loop. The sign-off
       setup check times the merged select stage at SS on the final layout, and func WNS was +18.2 ps in the
       hold-fixed pass. Covered.
   * - R5
     - A pulse on ``rx_rst_n1`` mid-traffic left the writer's lane position and the pair buffers of carriers 1,
       5, 9 and 13 as they were, so carrier 9's sample completed carrier 5's word. A pointer reset could also be
       caught mid-change by the far side's synchronizer.
     - medium
     - A lane clear empties the lane's four pair buffers, drops samples to the next frame bit and sets the
       carriers' overflow bits. The lane FIFO's words from before the reset are discarded, as in R28.
     - ``test=lane_reset`` asserts each ``rx_rst_n<n>`` alone mid-traffic at its minimum length, at each of the
       four positions of the lane's carrier rotation, so that the next frame after the release falls on each of
       the first four edges. It scores samples in another carrier's ring and expects exactly the lane's four
       overflow bits. ``test=core_reset`` asserts ``core_rst_n`` alone mid-traffic. In ``make formal``, the lane
       FIFO proof shows that the FIFO reads its entries in write order through lane resets of any length and
       discards every word from before a lane reset of its minimum length, and the lane reset proof shows that
       the writer's lane stage accepts each popped word once. Partly covered, because ``core_rst_n`` alone is not
       swept over the carrier rotation, every reset in the bench runs lasts exactly its minimum length, and no
       proof covers the pair buffers or the lane position. The proofs run only by hand, outside CI and
       ``make signoff``.
   * - R6
     - After ``reg_ack``, a slow requester loads its next address while ``reg_req`` is still high. A core reset
       then makes the port serve it as a new request, writing a value that was never requested, or never
       acknowledge.
     - medium
     - Bundled data is held until ``reg_req`` falls, a request high at release is served once, and every write is
       idempotent.
     - ``test=core_reset`` asserts ``core_rst_n`` at its minimum length in each of the four handshake phases and
       once with ``core_clk`` stopped. A request held across the release is acknowledged exactly once, at the
       seventh edge, and an access follows in the first cycle after the reset. Covered.
   * - R7
     - At power-up ``core_clk`` is stopped during reset and the ack flop can hold 1, so a requester completes a
       read from a block in reset.
     - medium
     - ``reg_ack`` is the ack flop ANDed with the synchronized reset, whose assertion needs no clock.
     - The four-state simulation ``scripts/xsim.sh`` stops ``core_clk`` for 40 ns in reset from an unknown state
       on the RTL, and ``reg_ack`` and ``m_axis_tvalid`` stay 0 throughout. ``test=core_reset`` repeats the
       stopped clock in two states on the RTL and on the final netlist. Covered, with the netlist's equivalence to
       the RTL proved by the sign-off command.
   * - R8
     - With inputs at exactly 125 MS/s and RATE 2.0 the output is exactly 62.5 MS/s, and a window that starts at
       the first input measures 62.3 MS/s. A correct design failed its figure.
     - medium
     - The workload runs 1% above the maximum (63.125 MS/s out), measured from each carrier's first output over
       at least 4,000 input samples, and is judged against 62.5 MS/s.
     - ``test=workload`` prints ``FIGURE carrier_msps_min``, which the sign-off command judges as
       ``bench_carrier_msps_min`` against 62.5 MS/s. It gave 63.094 MS/s in the hold-fixed pass.
       Covered.
   * - R9
     - With RVT clock buffers, 27% slower at SS, ``core_clk`` insertion reaches about 380 ps before the gates,
       over 350 ps. Default trees also clocked the SRAMs 150 ps ahead of their flops, over the 80 ps skew.
     - medium
     - LVT clock cells, ``BUFx12`` with M5 wire RC, SRAM clock pins on the register tree, and the 350 ps split
       between trunk, gates and leaves.
     - ``make clock-report`` judges ``core_clk`` insertion and skew over all 10,072 sinks, bank clock pins
       included, on the final layout at SS and FF. It gave 284.4 and 39.7 ps at SS in the hold-fixed pass. The
       sign-off clocks check also runs on the final layout. Partly covered, because after the tree stage only the
       stage's own latency report is printed, and nothing judges it.
   * - R10
     - For m = 41 the three reads covered words 20 to 22, while the check asked only for word 21, so a read could
       meet the write of word 22.
     - low
     - Words m/2 - 1 to m/2 + 1 are read for both parities, and the check asks for word m/2 + 1.
     - SVA in ``trb_sram_bank`` check that no bank sees a read and a write of one row in one cycle, and SVA in
       ``trb_carrier_wheel`` that every issued read finds word m/2 + 1 committed. ``test=overflow`` drives the
       rings to overflow in each of the 16 wheel positions. Covered.
   * - R11
     - A gain write that completes between an issue and its loop filter changes that issue's result, depending on
       the cycle of the write.
     - low
     - Rate and gains are captured at the issue and travel with it.
     - ``test=pipeline_writes`` times RATE, KP and KI writes at every cycle of a carrier's pipeline and compares
       every output with the model. Covered.
   * - R12
     - 7,000 um2 for 48,000 cells needs a mean cell near 0.088 um2 beside 10,000 scan flops. Without the xp cells
       the mean is 0.10 to 0.11 um2, which puts the core at 58% to 59%, and the 1.6:1 ratio had been applied to
       the core instead of the die.
     - low
     - The die is sized at 1.6:1 from the trial synthesis with scan flops in, and the core is derived from it.
     - ``make check-floorplan``, in ``make ci``, holds the placed die to 1.6:1, the placed utilization to 50% to
       62% and the flow's settings to 54% and 1.6:1. The sign-off goal holds the die to at most 22,400 um2, and it
       was 22,376.7 um2 in the hold-fixed pass. Covered.
   * - R13
     - With the phase advanced in the slot, the correction of read k was first added in the slot of issue k + 2
       and so set the address of read k + 3, 32 cycles after the read. The model written from the plan had the
       same delay.
     - high
     - The phase is advanced at E4 of each issue from the held phase, the captured rate and the previous issue's
       correction, which is written at E19 of that issue and so by E3. The correction of read k reaches the
       phase read by issue k + 2, written 20 cycles after read k's issue edge when the carrier issues every turn.
     - The model's recurrence and ``test=loop_lock``. SVA in ``trb_timing_loop`` check that the previous
       correction is written by E3 and that each advance uses the correction stored then. Covered.
   * - R14
     - An overflow move meets the carrier's own slot. The slot reads the oldest word while the writer replaces it,
       and both write the phase in one cycle with no priority.
     - high
     - The move wins over the slot, which is a bubble, and the word is written after the move. Moves are held
       off a carrier from its slot decision until one edge after its phase advance, so a move never meets an
       advance.
     - ``test=overflow`` makes an overflow in each of the 16 wheel positions, predicts each move from the
       advanced instant, and times CTRL writes around due moves at full lane rate. SVA in ``trb_ring_writer``
       check that the window still needed is never overwritten and that at most one move is made per cycle, and
       SVA in ``trb_sram_bank`` that no row sees a read and a write in one cycle. Covered.
   * - R15
     - A request acknowledged just before a core reset is served again after it, while the requester has moved
       on, and its next request takes the repeated request's acknowledge.
     - medium
     - A requester that has seen ``reg_ack`` lowers ``reg_req`` before ``core_rst_n`` is released, and the reset's
       minimum length includes that response time. An unacknowledged request is served once.
     - ``test=core_reset`` with the reset in each of the four handshake phases. Covered for a requester that
       keeps the rule. A requester that breaks it is outside the specification and is not run.
   * - R16
     - The plan left the ring and read pointer undefined for a disabled carrier and at enable.
     - medium
     - A disabled carrier's window is held 33 words behind the writer by silent moves. Enable clears mu,
       integrator, correction, history, symbol toggle and lock counter, and keeps the instant.
     - ``test=enable`` enables and disables carriers, checks the disabled window 33 words behind, and applies
       enabling writes at every edge of a word period at every wheel phase with no overflow bit set. Covered.
   * - R17
     - After a lane reset the core side could read a stale FIFO entry as a new sample, because the write pointer's
       zero and the clear indication cross in separate synchronizers.
     - medium
     - A core reset clears both sides of the FIFO at once, asynchronously, each side through a reset
       synchronizer in its own clock. The pointer synchronizers' first stages are held at zero, so no clear has
       to cross a synchronizer before the pointers go to zero. It needs one clean edge of each clock inside the
       reset. A lane reset clears no pointer, and the FIFO's words are discarded instead (R28).
     - ``test=lane_reset``, and the lane FIFO proof in ``make formal`` (``tests/formal/lane_fifo.sby``). Every
       read takes an entry written since the last core reset and not read since, in write order, through lane
       resets of any length, and after a lane reset that holds three ``rx_clk<n>`` and then eight ``core_clk``
       edges no word from before it is popped. Its tasks with one ``core_clk`` edge fewer and with a core reset
       that holds no clock edge must fail, and do. SVA in ``trb_lane_fifo`` on both pointers. Covered. The proof
       runs only by hand, outside CI and ``make signoff``.

   * - R18
     - ECO 1. The drop report has no bound when the lane stops after a drop: the flag waits on the write side for
       the next accepted word, with no lane reset to clear the lane.
     - medium
     - The interface states the 200-cycle bound only while ``rx_clk<n>`` runs and the lane keeps sending, and
       says that a stopped lane's report waits for its next word or for a lane reset's clear.
     - Stated in *TRB interface*, Lane FIFO drops, which since release 1.2.1 also bounds the report from the
       restart and says what a lane reset that starts in the stop does. The patched ``test=overflow`` stops
       lane 2's clock after a drop, expects nothing for 1,000 cycles and the report within 200 cycles of the
       restart, and then a lane reset in a second stop. Covered.
   * - R19
     - ECO 1. The report's latency was first derived per pop, which miscounts: a truly full FIFO puts the
       flagged word ninth, and an even sample needs no queue slot.
     - medium
     - The plan derives the bound per head word written, at most five of them, about 100 cycles and 130 after
       an earlier shift, against the stated 200.
     - The drop latency probe (``tests/probes/drop_latency_probe.sh``) measures the largest latency over the
       overflow run's drops. ``make formal`` proves the 200-cycle bound on the RTL's lane FIFO, its pointer and
       reset synchronizers, the writer's drop path and the register port, with the writer's word queue, head
       position and move grants cut and a head wait of at most 18 cycles assumed from this count. The count
       itself is not proved, and the proof follows only drops after the first resets, so that later resets add
       nothing is an argument (*TRB timing-recovery elastic sample buffer*, Report latency). Partly covered. The
       proof runs only by hand, outside CI and ``make signoff``.
   * - R20
     - ECO 1. ``drop_pending`` is on an ungated lane clock leaf and entry bit 33 behind its entry clock gate, so a
       late gated clock could let bit 33 take the cleared flag and lose the report.
     - medium
     - Sign-off's hold check covers the 32 entry bits and the four ``held`` bits at FF in both modes.
     - ``signoff run signoff/trb_eco1.toml``, timing group. Covered.
   * - R21
     - ECO 1. The 40 new flops load existing clock leaves whose worst pin slew was 56.6 ps against 60 ps, and a
       flop placed far from its gate moves insertion and skew.
     - medium
     - Each new flop sits beside its sibling on the sibling's leaf.
     - The clock report on the ECO layout at SS and FF in both modes (``make eco1-own-checks``). Covered.
   * - R22
     - ECO 1. A new load on the root of a wide buffer tree slows every path through it. The first ECO layout
       read the core reset from its synchronizer's output and missed setup by 138 ps on the state gates' enables.
     - high
     - The patch stage reads each start signal from the branch of its buffer tree nearest to the new cell.
     - ``signoff run signoff/trb_eco1.toml``, timing group. Covered.
   * - R23
     - ECO 1. New flops left out of scan would lose the drop path's stuck-at coverage and leave unknown values in
       capture. A lane flop spliced ahead of a falling-edge capture flop, or at a chain end, breaks shift or
       the scan port budgets.
     - medium
     - Each new flop goes into its sibling's chain just ahead of the sibling, which is a rising-edge flop inside
       the chain. The lane chains grow from 310 to 319 flops and four core chains by one.
     - ``scripts/scan_shift.sh`` on the ECO netlist, and the finish stage's trace against the ECO chain file.
       Covered.
   * - R24
     - ECO 1. A report can land between a read of the overflow bits and the W1C write that clears them, now up to
       200 cycles after its drop.
     - low
     - The interface tells the host to compare the clearing write's ``reg_rdata`` with its read.
     - Stated in *TRB interface*. The bench clears bits while reports keep arriving and expects them set again.
       The same-edge case rests on the register port's existing rule. Partly covered.
   * - R25
     - ECO 1. A copy of ``overflow_set``'s cone duplicates the writer's move arbitration. On the routed layout the
       copy missed setup at SS by 36 ps, and its loads on the arbitration's nets slowed the release's own move
       and bank write enable paths by up to 30 ps.
     - high
     - The ``overflow_set`` registers keep their release logic, and the drop term is ORed into each D.
     - ``signoff run signoff/trb_eco1.toml``, equivalence with the resynthesized netlist and timing. Covered.
   * - R26
     - A lane FIFO entry that is written again while still unread, for example by an entry decode that also
       enables entry 0 with entry 4, loses a word only when the FIFO holds five words or more. No run held that
       many without dropping, and the drop phase's watched carriers read every second ring entry, so the lost
       word never reached a checked output.
     - medium
     - The registers run stops ``core_clk`` for five lane cycles while every lane sends and every carrier reads
       every sample, until each lane's first stopped sample has fallen at every entry.
     - ``test=registers``, which fails on such a mutant (*Release 1.2.1 verification*, Lane FIFO backlog). No
       lane FIFO mutant survives either draw in the runs at commit 876d538. Covered.
   * - R27
     - ``reg_rdata`` and ``reg_ack`` were loaded at one ``core_clk`` edge, and each output is bounded to 940 ps on
       its own, so a ``reg_rdata`` bit could reach its pin after ``reg_ack``. A requester that latches
       ``reg_rdata`` when ``reg_ack`` rises could take the previous access's value.
     - high
     - ``reg_ack`` rises two edges after ``reg_rdata`` is loaded, at the fifth edge after ``reg_req`` rises, or
       later for a CTRL write that waits. Every data bit then settles at its pin at least 942 ps, less the clock
       skew, before ``reg_ack``.
     - The bench's register-port check that ``reg_rdata`` holds the access's value at the edge before
       ``reg_ack`` rises, in every run. SVA in ``trb_reg_port`` check that ``reg_rdata`` is stable when the ack
       flop rises. The margin rests on the sign-off timing of both 940 ps bounds and on the 80 ps ``core_clk``
       skew limit that ``make clock-report`` judges. Covered.
   * - R28
     - The assertion of ``rx_rst_n<n>`` reached the ring writer between ``core_clk`` edges, through the FIFO's
       read side. The writer's held-sample clock gate and its ``in_valid`` flop sample the pop separately, so
       they could disagree and accept the held sample a second time, at the next carrier position, as a sample
       in another carrier's word.
     - high
     - The lane reset enters two-flop synchronizers that take both its edges, one on ``rx_clk<n>`` and one on
       ``core_clk``. It clears neither FIFO pointer. Writes stop, and the read side discards the FIFO's words
       while it sees the lane in reset. The minimum length is 16 ns, so that every word is discarded.
     - The lane reset proof in ``make formal`` (``tests/formal/lane_reset.sby``) lets the held-sample gate and
       ``in_valid`` each take an input's old or new value at an edge. The FIFO's valid and clear, and its head
       word and drop bit while valid, change only at ``core_clk`` edges, and every sample that the writer's lane
       stage accepts was loaded into ``held`` by its own pop and is accepted once. The lane stage is a model,
       which a further task matches to lane 0 of the ring writer while both samplers take the new value. On
       release 1.2.1's FIFO its three old tasks must fail, and do, one with a sample accepted twice. The lane
       FIFO proof (``tests/formal/lane_fifo.sby``) shows that a lane reset of its minimum length leaves no word
       from before it. The bench's lane reset runs: ``test=lane_reset``, ``test=all_resets`` and the lane resets
       of ``test=overflow``. Covered. The proofs run only by hand, outside CI and ``make signoff``.

   * - R29
     - The feedthrough's control stages were cleared by the fabric reset synchronizer and its data stages gated
       by a second synchronizer of the same pin. A release close to a ``fabric_clk`` edge can resolve
       differently in the two, so that one transfer leaves with live control bits and a stale data word.
     - high
     - Control and data stages both follow the one synchronizer ``u_fabric_run_sync``. The reset synchronizer
       only holds ``ft_out_ctrl`` at 0 from the assertion.
     - ``test=feedthrough`` checks that both outputs restart together at the fourth edge after the release.
       No test models two synchronizers resolving apart, and with one synchronizer none is needed. Covered by
       the structure.
   * - R30
     - The lane reset's 16 ns minimum rests on discarding up to 11 words, but no run held a lane reset at that
       length over a full FIFO with the lane still sending, and a core reset in ``test=all_resets`` clears the
       pointers and hides the discard.
     - medium
     - The lane FIFO proof's ``stale`` task proves that no word written before a lane reset is popped after it
       when the reset covers three ``rx_clk<n>`` edges and then eight ``core_clk`` edges, at most 13.7 ns in
       ``func``, and ``stale_short`` fails at seven.
     - ``make formal`` (``tests/formal/lane_fifo.sby``, tasks ``stale`` and ``stale_short``) and
       ``test=lane_reset``. Partly covered: the bench does not fill the FIFO before a lane reset.
   * - R31
     - A request raised just after a core reset's release was given the fifth edge after ``reg_req`` rises,
       although the request synchronizer is held in reset until the second edge after the release.
     - low
     - *TRB interface*, Register port, gives the later of the fifth edge after ``reg_req`` rises and the
       seventh after the release.
     - The bench's acknowledge-edge check at every access, and ``test=core_reset`` for a request held across
       the reset. A request raised in the two edges after the release is not run.
   * - R32
     - The lane reset derivation left out the 0.94 ns bound of the pointer crossing (9.0 ns instead of
       9.94 ns for the last word), and rounded 2.82 ns down.
     - low
     - The derivation in *TRB timing-recovery elastic sample buffer*, Resets, includes the bound. The
       minimum of 16 ns is unchanged.
     - The ``stale`` task above. Covered.
   * - R33
     - The plan's scan chain lengths and plain-flop counts predate the synchronizers added in release 1.3.
     - low
     - The counts come from the release 1.3 layout's chain trace.
     - ``scripts/scan_shift.sh`` on the final netlist, in ``make signoff``. Covered.

Five cases are only partly covered. R5 has no core reset swept over the carrier rotation, no bench run with a
reset longer than its minimum and no proof of the pair buffers or the lane position. R9 is judged on the final
layout but not after the tree stage. R5, R17 and R28 also rest on the lane FIFO and lane reset proofs, which no
automatic run repeats. For ECO 1, the 200-cycle bound is proved only for drops after the first resets and under a
head wait that rests on a count (R19), and a W1C meeting a report at the same edge rests on the register port's
existing rule (R24). The lane reset at its minimum over a full FIFO rests on the proof (R30).
