=================
TRB design review
=================

The plan was checked before any design work, independently of its writing. Concrete cases were worked through it
by hand, its budgets were recomputed, and only the faults that could be shown with a failing case were reported.
The plan was then fixed for every finding, and each finding is covered by the run or check in its last column.
Run names are those of the testbench ``trb_tb``, and the other checks are the project's make targets and scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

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
     - SVA in the RTL for one phase advance per issue and write-backs to their own carrier, ``test=loop_lock``
   * - R2
     - During ``core_rst_n`` the wheel stays at slot 0, so the gates of carriers 1 to 15 never open and their
       synchronous reset is never taken. Their state is unknown after release, and ``m_axis_tvalid`` becomes
       unknown 11 cycles later.
     - high
     - Every clock gate's enable includes its domain's synchronized reset.
     - four-state simulation after reset (``scripts/xsim.sh``), ``test=all_resets``
   * - R3
     - With only a registered copy of TREADY, a falling TREADY pops a sample that is not taken, and a rising one
       presents a sample twice. Every stall loses one sample and repeats another.
     - high
     - A two-entry skid buffer enabled directly by ``m_axis_tready`` is counted in the credits, and the queue sees
       only the registered copy.
     - ``test=backpressure``
   * - R4
     - The SRAM's synchronous read takes two cycles, not one, which moved the last write-back to 21 cycles after
       the issue, over the 20-cycle loop.
     - medium
     - Bank select and alignment are merged into one stage at E3, which picks the four samples directly from the
       eight registered words.
     - SVA in the RTL for the last write-back at E19, ``test=loop_lock``, timing at SS after ``make place``
   * - R5
     - A pulse on ``rx_rst_n1`` mid-traffic left the writer's lane position and the pair buffers of carriers 1,
       5, 9 and 13 as they were, so carrier 9's sample completed carrier 5's word. A pointer reset could also be
       caught mid-change by the far side's synchronizer.
     - medium
     - A lane clear empties the lane's four pair buffers, drops samples to the next frame bit and sets the
       carriers' overflow bits. Both sides of the lane FIFO clear at once, as in R17.
     - ``test=lane_reset``, ``test=core_reset``, ``make formal``
   * - R6
     - After ``reg_ack``, a slow requester loads its next address while ``reg_req`` is still high. A core reset
       then makes the port serve it as a new request, writing a value that was never requested, or never
       acknowledge.
     - medium
     - Bundled data is held until ``reg_req`` falls, a request high at release is served once, and every write is
       idempotent.
     - ``test=core_reset``
   * - R7
     - At power-up ``core_clk`` is stopped during reset and the ack flop can hold 1, so a requester completes a
       read from a block in reset.
     - medium
     - ``reg_ack`` is the ack flop ANDed with the synchronized reset, whose assertion needs no clock.
     - four-state simulation with ``core_clk`` stopped (``scripts/xsim.sh``), ``test=core_reset``
   * - R8
     - With inputs at exactly 125 MS/s and RATE 2.0 the output is exactly 62.5 MS/s, and a window that starts at
       the first input measures 62.3 MS/s. A correct design failed its figure.
     - medium
     - The workload runs 1% above the maximum (63.125 MS/s out), measured from each carrier's first output over
       at least 4,000 input samples, and is judged against 62.5 MS/s.
     - ``test=workload``, figure ``bench_carrier_msps_min``
   * - R9
     - With RVT clock buffers, 27% slower at SS, ``core_clk`` insertion reaches about 380 ps before the gates,
       over 350 ps. Default trees also clocked the SRAMs 150 ps ahead of their flops, over the 80 ps skew.
     - medium
     - LVT clock cells, ``BUFx12`` with M5 wire RC, SRAM clock pins on the register tree, and the 350 ps split
       between trunk, gates and leaves.
     - clock latency report at SS and FF after the tree, sign-off clocks check on the final layout
   * - R10
     - For m = 41 the three reads covered words 20 to 22, while the check asked only for word 21, so a read could
       meet the write of word 22.
     - low
     - Words m/2 - 1 to m/2 + 1 are read for both parities, and the check asks for word m/2 + 1.
     - SVA in the RTL for no read and write of one row at one edge, ``test=overflow``
   * - R11
     - A gain write that completes between an issue and its loop filter changes that issue's result, depending on
       the cycle of the write.
     - low
     - Rate and gains are captured at the issue and travel with it.
     - ``test=pipeline_writes``
   * - R12
     - 7,000 um2 for 48,000 cells needs a mean cell near 0.088 um2 beside 10,000 scan flops. Without the xp cells
       the mean is 0.10 to 0.11 um2, which puts the core at 58% to 59%, and the 1.6:1 ratio had been applied to
       the core instead of the die.
     - low
     - The die is sized at 1.6:1 from the trial synthesis with scan flops in, and the core is derived from it.
     - ``make check-floorplan`` in CI
   * - R13
     - With the phase advanced in the slot, the correction of read k was first added in the slot of issue k + 2
       and so set the address of read k + 3, 32 cycles after the read. The model written from the plan had the
       same delay.
     - high
     - The phase is advanced at E4 of each issue from the held phase, the captured rate and the previous issue's
       correction, which is written at E19 of that issue and so by E3. The correction of read k reaches the
       phase read by issue k + 2, written 20 cycles after read k's issue edge when the carrier issues every turn.
     - the model's recurrence, ``test=loop_lock``, SVA in the RTL for one phase advance per issue and the
       correction written by E3
   * - R14
     - An overflow move meets the carrier's own slot. The slot reads the oldest word while the writer replaces it,
       and both write the phase in one cycle with no priority.
     - high
     - The move wins over the slot, which is a bubble, and the word is written after the move. Moves are held
       off a carrier from its slot decision until one edge after its phase advance, so a move never meets an
       advance.
     - ``test=overflow`` with an overflow in each of the 16 wheel positions and each move predicted from the
       advanced instant, SVA in the RTL for no read and write of one row at one edge
   * - R15
     - A request acknowledged just before a core reset is served again after it, while the requester has moved
       on, and its next request takes the repeated request's acknowledge.
     - medium
     - A requester that has seen ``reg_ack`` lowers ``reg_req`` before ``core_rst_n`` is released, and the reset's
       minimum length includes that response time. An unacknowledged request is served once.
     - ``test=core_reset`` with the reset in each of the four handshake phases
   * - R16
     - The plan left the ring and read pointer undefined for a disabled carrier and at enable.
     - medium
     - A disabled carrier's window is held 33 words behind the writer by silent moves. Enable clears mu,
       integrator, correction, history, symbol toggle and lock counter, and keeps the instant.
     - ``test=enable``
   * - R17
     - After a lane reset the core side could read a stale FIFO entry as a new sample, because the write pointer's
       zero and the clear indication cross in separate synchronizers.
     - medium
     - Either reset clears both sides of the FIFO at once, asynchronously, each side through reset synchronizers
       in its own clock fed from both resets. The pointer synchronizers' first stages are held at zero, so no
       clear has to cross a synchronizer before the pointers go to zero. It needs one clean edge of each clock
       inside the reset.
     - ``test=lane_reset``, ``make formal`` (``tests/formal/lane_fifo.sby``), which fails on a copy whose write
       side the core reset does not clear
