==============================================
TRB timing-recovery elastic sample buffer
==============================================

The TRB is the timing-recovery elastic sample buffer of a 16-carrier satellite hub demodulator, built on ASAP7
at 1.0625 GHz. The channelizer beside it sends 16 interleaved carriers of complex 16-bit samples at 125 MS/s
each over four source-synchronous DDR lanes. The block writes the samples into eight two-port SRAM banks, which
hold a 128-sample ring for every carrier. One interpolator, shared over a 16-slot carrier wheel, reads the four
samples around a carrier's next timing instant and interpolates at the fractional offset. Per carrier, a Gardner
detector, a proportional-integral loop filter and an NCO steer the next read. The result leaves on AXI4-Stream at
up to one sample per cycle, at up to 62.5 MS/s per carrier at two samples per symbol.

Two more functions share the block. An unclocked four-phase register port sets the per-carrier rate, loop gains
and enable, and reports lock and ring overflow. The LDPC decoders' 256-bit bus and its 16 control bits cross the
block from west to east on their own clock through exactly two register stages.

Data flows from the north edge to the south edge. Each lane is captured at its pins and crosses into
``core_clk`` through its own flop FIFO. The ring writer numbers the carriers of each lane by the frame bit, packs
two samples of a carrier into one 64-bit word and writes it to its bank. The wheel issues a carrier when its ring
holds the samples that it needs and the output queue has room. The issue reads three words, and the result passes
through the Farrow interpolator into the output queue and on to the timing loop, which corrects the carrier's
phase.

What is seen at the ports, the register map and the bit-exact arithmetic are specified in *TRB interface*. This
document is the block's specification and user guide. It describes how the block is built and derives its sizes.

Levels, clocks and modes
========================

The block is implemented flat, as one level named ``trb`` with top module ``trb``. With its eight macros it is
small enough for one flat run, and every lane's capture tree and every crossing stay in one timing session. No
partition is hardened.

==========================  =======================  ======================  =========  ==============================
Clock                       Pin and edge             ``func`` period         ``shift``  Registers
==========================  =======================  ======================  =========  ==============================
``core_clk``                ``core_clk``, south      941.17 ps (1.0625 GHz)  5 ns       core logic, SRAMs, register
                                                                                        port
``rx_clk0`` to ``rx_clk3``  north, beside each lane  2 ns, DDR               5 ns       lane capture and lane FIFO
                                                                                        write side
``fabric_clk``              ``fabric_clk``, west     1.25 ns                 5 ns       the two feedthrough stages
==========================  =======================  ======================  =========  ==============================

Every clock is asynchronous to every other. In ``func`` the clocks run at the periods above and ``scan_en`` is
0. In ``shift``, ``scan_en`` is 1, every clock runs at 200 MHz from its own pin, and the resets are held inactive
at their pins. Setup uncertainty is 3% of each period, hold uncertainty 8 ps. Timing is judged at SS (0.63 V,
100 C) with 5% OCV, and at FF for hold.

Resets
======

Each domain has its own active-low reset pin. The core and fabric resets are asserted asynchronously and released
through a two-flop synchronizer in their domain, built from ``DFFASRHQNx1`` flops. Every other flop has a
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. Every clock gate's enable
includes its domain's synchronized reset, so gated state is cleared during a reset like any other state. The two
exceptions are the lane capture gate and the feedthrough's data gate, which are off during a reset, because the
registers behind them are not reset.

A lane reset clears none of the state that it stops: the FIFO pointers, the capture registers and the ring writer's
lane inputs. It therefore enters two two-flop synchronizers that take both of its edges at clock edges,
``g_lane[n].u_rx_reset_sync`` on ``rx_clk<n>``, whose output stops the capture stage and the FIFO's write side, and
``g_lane[n].u_fifo.u_rd_lane_sync`` on ``core_clk``, whose output ``rd_lane_run`` hides the FIFO's words from the
ring writer and has the read side discard them. Nothing in the block sees the lane reset between clock edges. The
ring writer's held-sample clock gate and its ``in_valid`` flop sample the lane's pop separately, and a pop that fell
between two edges could let them disagree and accept the held sample a second time. In the same way the
feedthrough's data stages, which ``fabric_rst_n`` does not clear, are stopped from a two-flop synchronizer of
``fabric_rst_n`` (``u_fabric_run_sync``), because an asynchronous stop could clip a pulse of their gated clock. The
control stages are cleared from the same synchronizer, so that data and control restart at the same edge. The
fabric reset synchronizer only holds ``ft_out_ctrl`` at 0 from the moment of the assertion.

================  =====================================================================================================
Reset             What it clears when asserted alone
================  =====================================================================================================
``core_rst_n``    All core state: registers to their reset values, ring counters, pair buffers, lane positions,
                  carrier state, queue and credits. It also clears both pointers and the drop flag of every lane
                  FIFO.
``rx_rst_n<n>``   Lane n's capture valid flag and its FIFO's drop flag. The capture and the FIFO's write side stop,
                  the read side discards the FIFO's words, and the ring writer then clears the lane (see Overflow and
                  disabled carriers). The capture's pin flops sit behind a clock gate that is off during the reset,
                  and the valid flag marks the first word after it.
``fabric_rst_n``  The feedthrough control bits of both stages, two ``fabric_clk`` edges after the assertion, while
                  ``ft_out_ctrl`` is held at 0 at once. The 512 data flops are not reset. Their clock gate is
                  stopped at the same edge, so ``ft_out_data`` can change at those two edges and then keeps its
                  value.
================  =====================================================================================================

The core and fabric resets assert without a clock wherever they act. The synchronized resets, the clears of both
pointers of every lane FIFO and the first stages of the pointer synchronizers all fall at once. What is left needs
one clean edge of every clock that the reset clears. At that edge every synchronous-reset flop takes its value,
and every clock gate passes it, because its enable includes the reset. The pipeline's valid bits clear at the same
edge, so the 20-stage pipeline needs no time to drain. One more edge is counted, because the first edge may
coincide with the assertion and be missed. The design therefore needs two cycles of the slowest clock that the
reset clears, and the minimum length is set at twice that, four cycles.

A lane reset must last until the FIFO holds no word from before it, because a word left over would reach the ring
writer after the lane clear. Each synchronizer shows the reset within three edges of its clock, one that may miss
the assertion and two for the synchronizer. In ``func`` the core side therefore stops within 2.82 ns, and from then
the writer sees no word and the FIFO discards one word per ``core_clk`` cycle. The write side stops within three
``rx_clk<n>`` edges, 6.18 ns at the longest cycle of 2.06 ns, and the last word that it writes reaches the read
side within the 0.94 ns bound of the crossing and three more ``core_clk`` edges, by 9.94 ns. At most 11 words are
discarded: the eight that the FIFO can hold and up to three written while the write side still ran. One a cycle
from 2.82 ns, they are gone by 13.18 ns,
and the minimum is set at 16 ns, eight ``rx_clk<n>`` cycles. In ``shift`` every clock runs at 5 ns. Both sides
stop within 15 ns, the last word reaches the read side by 31 ns, and 11 discards from 15 ns end by 70 ns, so the
minimum is set at 80 ns. The lane FIFO proof shows that three ``rx_clk<n>`` edges and then eight ``core_clk`` edges
inside the reset leave no word from before it, which takes at most 6.2 + 7.5 = 13.7 ns in ``func`` and 55 ns in
``shift``, and that seven ``core_clk`` edges can leave one (see Lane FIFO and lane reset proofs).

A lane reset may start while ``rx_clk<n>`` is stopped. The write side then stops, and its last words cross, only
once the clock runs again, so the count above holds from the restart, and the clock must run for at least eight
cycles (16 ns) before the reset ends.

================  ===============================  =====================  ============  =============
Reset             Slowest clock that it clears     Basis                  ``func``      ``shift``
================  ===============================  =====================  ============  =============
``core_rst_n``    ``rx_clk<n>``, 2 ns              4 x 2 ns               8 ns          20 ns
``rx_rst_n<n>``   ``rx_clk<n>``, 2 ns              11 discards, above     16 ns         80 ns
``fabric_rst_n``  ``fabric_clk``, 1.25 ns          4 x 1.25 ns            5 ns          20 ns
================  ===============================  =====================  ============  =============

``core_rst_n`` also covers the register requester. A requester that has seen ``reg_ack`` must lower ``reg_req``
before ``core_rst_n`` is released, so the core reset must also last longer than the requester's response time.
After the pin is released, the synchronizer releases the domain's logic two edges later. No port accepts a
transfer while the logic behind it is in reset, and a transfer in the first cycle after that is served normally.

Lane FIFO clear and lane reset
------------------------------

When the core reset is asserted, the clear of every lane FIFO asserts at once, asynchronously, in both clock
domains. The write side's pointer and drop flag are cleared by a reset synchronizer in ``rx_clk<n>`` fed from the
core domain's synchronized reset, which falls as soon as ``core_rst_n`` does, and the read side by that synchronized
core reset. The first stage of each pointer synchronizer is held at zero while its own side is cleared. No clear
indication has to cross a synchronizer before the pointers go to zero, so a side never compares a new pointer with
an old one. The clear needs one clean edge of each clock inside the reset, and each side restarts two of its own
edges after its reset ends.

A lane reset clears neither pointer. The write side stops writing from the ``rx_clk<n>`` edge at which its
synchronizer shows the reset, the second or third edge after the fall, and the capture registers stop with it.
Words taken before that edge are written as usual, and the drop flag is cleared while the write side is stopped.
While ``rd_lane_run`` is 0, ``rd_valid`` is 0, so the writer sees nothing, and the FIFO discards its words one per
``core_clk`` cycle. The read pointer therefore moves only in Gray steps, the write side sees the entries free up
as after any read, and ``rd_valid`` changes only at ``core_clk`` edges.

The read side pulses its clear output once, one ``core_clk`` cycle after ``rd_lane_run`` shows the end of a lane
reset with the core out of reset, before the first word of the new run. It does not pulse when both resets are
released together, because the core reset has cleared the ring writer anyway. A word offered while the FIFO is full
is dropped, which never happens at the specified rates. Since ECO 1 the drop is reported in the lane's overflow bits
(see ECO 1).

Lane FIFO and lane reset proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make formal`` proves the FIFO's clear and lane reset in ``tests/formal/lane_fifo.sby``, and the lane reset's
path into the ring writer in ``tests/formal/lane_reset.sby``. Both read the RTL in ``rtl/`` and the clock gate's
latch model in ``tb/models``, and both assume the following:

* Both resets start asserted, and a core reset holds over at least one edge of each clock. A lane reset can start
  and end at any time and last any length, except in the stale tasks below.
* ``rx_clk<n>`` and ``core_clk`` run freely, with no relation between their edges, and every input can change at
  any solver step.
* A flop takes the value that its input had one step before its edge. A synchronizer bit whose input changes at
  that step can take the new value or the one before, as if it resolved late.
* The words are small tags instead of 33 bits, 3 bits in the lane FIFO proof and 5 in the lane reset proof.

The lane FIFO proof drives the FIFO through the core reset synchronizer and a two-flop synchronizer of the lane
reset, as the top level does, and numbers the words that it writes. Its tasks are these:

* ``prove``: every read, a pop or a discard during a lane reset, takes an entry written since the last core reset
  and not read since, and the entries are read in the order written, through lane resets of any length and timing.
  No write overwrites an unread entry. ``rd_valid`` is 0 from the third ``core_clk`` edge inside a lane reset, and
  the FIFO's own pointer assertions hold. Only a core reset clears the proof's record of unread entries, so no
  entry is skipped or read twice across a lane reset.
* ``stale``: after a lane reset held over three ``rx_clk<n>`` edges and then eight ``core_clk`` edges, no word
  written before the reset ended is popped. Every such word is discarded while the reset holds.
* ``stale_short`` (the same with seven ``core_clk`` edges) and ``edgeless`` (a core reset with no clock edge inside)
  must fail.
* ``cover`` reaches a lane clear with the core out of reset, a discard, a read of the last entry and a pop after a
  lane reset.

The lane reset proof adds a model of the ring writer's lane stage for lane 0: the pop, the held-sample clock gate,
``held``, ``in_valid``, the accept and the alignment. It also assumes the following:

* The writer's word queue holds any count of zero to two words, and the count can change at any ``core_clk`` edge.
* The gate's enable latch and the ``in_valid`` flop each take a changing input's old or new value at an edge, on
  independent choices, so that they can disagree as in the ring writer.
* An accept in a cycle that ends in a core reset is ignored, because that reset clears whatever it stored.
* The FIFO's read pointer flops take no such choice. The ``edges`` task shows that their inputs change only at
  ``core_clk`` edges.
* The FIFO's and the writer's own assertions are left out. The lane FIFO proof covers the former, and the latter
  rest on the word queue that the proof replaces.

Its tasks are these:

* ``model``: the model matches lane 0 of ``trb_ring_writer`` whenever both samplers take the new value. In this
  task the writer's word queue is cut, and the model takes its count from it.
* ``edges``: ``rd_valid`` and ``rd_clear`` change only at ``core_clk`` edges, and the head word and its drop bit
  only then while the head stays valid. The writer's pop changes between edges only when a core reset asserts.
* ``accept``: every sample that the lane stage accepts was loaded into ``held`` at the ``core_clk`` edge that set
  ``in_valid``, from a pop at that edge that moved the read pointer past it, and it is the word written at that
  pointer (each tag holds the write pointer with its wrap bit). ``held`` is loaded again between any two accepts,
  so each popped word is accepted once.
* ``reach`` (an accept after an accept, a lane reset and its clear) and ``window`` (a sampler that takes an input's
  old value) search from reset and must fail, which shows that the proof reaches these cases.
* ``old_edges`` and ``old_accept`` run the checks of ``edges`` and of ``accept``, and ``old_twice`` the last check
  of ``accept`` alone, on release 1.2.1's FIFO, which ``make formal`` builds in ``build/formal/release_1_2_1`` from
  ``trb_lane_fifo.sv`` at commit 851887a with ECO 1's change to that file. They must fail. In ``old_edges``,
  ``rx_rst_n<n>`` falls and ``rd_valid`` falls between ``core_clk`` edges. In ``old_accept``, the lane reset
  asserts one step before an edge while the head is popped, the gate takes the new pop of 0 and does not load
  ``held``, ``in_valid`` takes the old pop of 1, and the writer accepts the sample in ``held``, which was never
  popped. In ``old_twice``, word 0 is popped and accepted, ``rx_rst_n<n>`` falls one step before the next edge, the
  gate keeps ``held`` while ``in_valid`` is set again, and the same sample is accepted a second time.

``make formal`` at commit 5529397 ran these tasks at three jobs on a shared machine, so the times are a guide only.
A step is one solver step, and a clock cycle takes at least two.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 12 18 10

   * - Task
     - Engine
     - Depth
     - Expected
     - Result
     - Time (s)
   * - ``lane_fifo`` ``prove``
     - abc pdr
     - unbounded
     - pass
     - pass
     - 755
   * - ``lane_fifo`` ``stale``
     - abc pdr
     - unbounded
     - pass
     - pass
     - 300
   * - ``lane_fifo`` ``stale_short``
     - abc pdr
     - unbounded
     - fail
     - fail at step 71
     - 54
   * - ``lane_fifo`` ``edgeless``
     - abc pdr
     - unbounded
     - fail
     - fail at step 10
     - 55
   * - ``lane_fifo`` ``cover``
     - smtbmc z3
     - 40
     - pass
     - 4 of 4 covers reached
     - 53
   * - ``lane_reset`` ``model``
     - abc pdr
     - unbounded
     - pass
     - pass
     - 8
   * - ``lane_reset`` ``edges``
     - abc pdr
     - unbounded
     - pass
     - pass
     - 73
   * - ``lane_reset`` ``accept``
     - abc pdr
     - unbounded
     - pass
     - pass
     - 204
   * - ``lane_reset`` ``reach``
     - smtbmc z3
     - 60
     - fail
     - fail at step 23
     - 7
   * - ``lane_reset`` ``window``
     - smtbmc z3
     - 20
     - fail
     - fail at step 7
     - 2
   * - ``lane_reset`` ``old_edges``
     - abc pdr
     - unbounded
     - fail
     - fail at step 17
     - 9
   * - ``lane_reset`` ``old_accept``
     - abc pdr
     - unbounded
     - fail
     - fail at step 15
     - 9
   * - ``lane_reset`` ``old_twice``
     - abc pdr
     - unbounded
     - fail
     - fail at step 22
     - 10

Memories and ring addressing
============================

Each bank is one ``fakeregfile_128x64``, a 128-word by 64-bit SRAM with one write port and one read port, both
clocked by ``core_clk``, behind the wrapper ``trb_sram_bank``. The write mask is tied to all ones, because words
are always written whole. The kit ships a typical-only Liberty view for this macro, so its figures carry a 10%
derate and every timing figure that rests on it is an estimate. Its access time is 218 ps, and its setup and hold
are 50 ps. Its pins sit on one vertical edge, on M4. Simulation uses the project's own behavioral model.

A word holds two consecutive samples of one carrier. Word w of carrier c lies in bank (w + c) mod 8, at row
8c + (w mod 64)/8. Consecutive words of a carrier sit in consecutive banks, so the three words around a timing
instant are always in three different banks, and carriers that start in step are spread over all banks. Each
carrier owns 8 rows in each bank, 64 words or 128 samples in all.

A word is written only when both its samples have arrived, and the carrier's committed word count advances only
after the write edge has passed. For a timing instant m the reader fetches words m/2 - 1, m/2 and m/2 + 1 for
either parity of m, and issues only when word m/2 + 1 is committed. With the overflow rule below, a read and a
write never meet on one address at one edge. The exact word and half-word selection is in *TRB interface*,
section Ring.

Units and pipeline
==================

========================  ============================  ============================================================
Unit                      Clock                         Function
========================  ============================  ============================================================
``trb_lane_capture`` (4)  ``rx_clk<n>``                 rising and falling registers at the lane pins, joined into a
                                                        33-bit word {frame, I, Q}
``trb_lane_fifo`` (4)     ``rx_clk<n>`` to              8-entry flop FIFO with Gray pointers, cleared from both
                          ``core_clk``                  sides at once by a core reset. In a lane reset its writes
                                                        stop and its read side discards the words.
``trb_ring_writer``       ``core_clk``                  lane input registers and word queues, lane positions, pair
                                                        buffers, committed word counts, bank write arbitration,
                                                        overflow moves
``trb_sram_bank`` (8)     ``core_clk``                  channel registers, SRAM and read data register
``trb_carrier_wheel``     ``core_clk``                  16-slot sequencer, issue decision, three read addresses per
                                                        issue, move hold-off
``trb_read_select``       ``core_clk``                  picks x(m-1) to x(m+2) directly from the eight registered
                                                        bank words
``trb_timing_loop``       ``core_clk``                  per-carrier state, phase advance, Farrow, Gardner, loop
                                                        filter, lock
``trb_out_queue``         ``core_clk``                  32-entry queue, two-entry skid buffer on ``m_axis_tready``,
                                                        credits
``trb_reg_port``          ``core_clk``                  request synchronizer, registers, status, CTRL write gating,
                                                        ``reg_rdata`` loaded at the edge that starts an access and
                                                        ``reg_ack`` raised two edges later at the earliest
``trb_feedthrough``       ``fabric_clk``                two register stages of 272 bits
========================  ============================  ============================================================

A lane word is a frame word only when ``rx_frame<n>`` was high on both its edges. The ring writer takes each
lane's words into an input register and pairs them into a two-entry word queue per lane. When two or more lanes
want one bank in one cycle, one rotating priority, which advances every cycle, picks the lane that writes.

The wheel visits carrier s in the cycle with slot s, every 16 cycles. It samples the carrier's m and W two cycles
ahead of the issue edge, so that the read addresses are registered by then. A carrier issues in its slot when it
is enabled, its word m/2 + 1 is committed, an output credit is free, no move of it lands between the sample and
the issue edge and no CTRL write to it is waiting. Otherwise the slot is a bubble. The edges of one issue are
numbered from E0, the ``core_clk`` edge that registers it.

==========  ========================================================================================================
Edge        What is registered
==========  ========================================================================================================
E0          the issue and its carrier number. The bank channel registers load the three read addresses, and a credit
            is taken.
E1          the SRAM samples the read addresses. RATE, KP, KI, mu and the symbol toggle are captured from the values
            held in the cycle after E0, and travel with the issue.
E2          the eight bank read words, in the bank channels, and the carrier's stored correction
E3          the four-sample window x(m-1) to x(m+2), chosen directly from the eight words, and the clamped step
E4          the Farrow coefficients, and the phase of the carrier's next issue
E5 to E10   the Horner multiply-adds
E11         rounding and saturation into the output registers
E12         the output queue entry, the sample history and symbol toggle, and the first Gardner stage
E13, E14    the rest of the Gardner detector, with the timing error at E14
E15 to E18  the PI loop filter, with the lock comparison at E16 and the correction at E18
E19         the correction, and for an on-time output the integrator and lock counter
==========  ========================================================================================================

Per-carrier state is written by field, each field by the stage that owns it. The carrier number travels with the
data, and each carrier's state clock gate is enabled by the OR of its writers: the phase advance, the history
and loop write-backs, a move, an enable and the reset. No stage writes back a copy of the phase.

NCO and loop timing
===================

The NCO phase of a carrier is {m, mu}, the integer sample index m of the next timing instant and its fraction mu.
Issue k reads and interpolates at phase P(k). At E4 of issue k the phase for issue k + 1 is written from the held
P(k), the captured rate and the correction c(k-1) of the carrier's previous issue. That correction was written
at E19 of issue k - 1. Two issues of one carrier are at least 16 cycles apart, so the write lands at or before E3
of issue k. The correction is read at E2, and when its write lands at E2 or E3 it is taken straight from the loop
filter.

The correction c(k) is written at E19 of issue k. By then issue k + 1 may already have read, so c(k) is first
added into P(k + 2), at E4 of issue k + 1, and steers read k + 2. When the carrier issues in consecutive turns of
the wheel, E4 of issue k + 1 is E20 of issue k, so the NCO update that carries a read's correction lands 20 cycles
after that read's issue edge. Each correction therefore lands one wheel turn late, as the loop's stability margin
allows. A carrier that skips a turn updates its phase at its next issue, still before the read that uses it. The
recurrence is given in *TRB interface*, section Phase advance. Because the rate and gains are captured from the
values held after E0, a register write takes effect at the carrier's next issue and never inside one.

Overflow and disabled carriers
==============================

The ring is elastic, and a reader that falls behind loses nothing until the writer reaches the oldest word that it
still needs. Before the writer writes a carrier's next word, it compares that word's number with the carrier's
read window. If an enabled carrier's window would be overwritten, the writer sets the carrier's sticky overflow
bit and moves its instant 32 words behind the write pointer, keeping mu and the loop state and clearing the lock
counter. The word is written in a later cycle, after the move.

A move never meets a phase advance. The wheel holds moves off a carrier from its slot decision until one edge after
its phase advance, and for the one cycle after a CTRL write to it is applied, while the writer's move threshold
still follows the old enable. An issue therefore defers a move by up to 7 cycles, and the word waits with it. A
waiting CTRL write holds no move, because a lane whose head word waits about 11 cycles fills its FIFO. Because the
check is made before every word, an overflow move always starts from the advanced instant at a distance of exactly
64 words, and the carrier's next issue reads at m = 2(W - 32) = 2(m >> 1) + 62, with mu kept. A move that lands
after the wheel has sampled m makes the slot a bubble.

A disabled carrier gets a silent move instead, with mu set to zero and no overflow bit, whenever the oldest word
of its window is more than 33 words behind the word being written. The writer makes it as soon as the even half
of the carrier's next word arrives, ahead of the word, so that the single move channel never holds up the lanes
when many carriers are disabled. Its window therefore stays 33 words behind the writer, and when it is enabled it
starts from recent samples with cleared loop state.

When lane n is cleared by ``rx_rst_n<n>``, the writer empties the pair buffers of that lane's four carriers, drops
the lane's samples until the next frame word and sets those carriers' overflow bits, because samples were lost.
The exact rules are in *TRB interface*, section Overflow and moves.

Farrow interpolator
===================

The interpolator works on I and Q separately. ``FARROW_ORDER``, a parameter of ``trb``, selects piecewise parabolic
with alpha = 1/2 (2, the default) or cubic Lagrange (3). The parabolic form needs two Horner multiply-adds and the
cubic form three. Both have the same latency and throughput: at order 2 the first multiply-add takes two cycles and
the second three (E5 to E8), and the result waits in registers until E11. Every multiply is split into registered
partial products, because synthesis does not retime. The coefficients and rounding are given in *TRB interface*,
section Farrow interpolator.

Cubic was planned, and the parabolic form was to be accepted if trial synthesis put it nearer 48,000 placed cells.
The full RTL was synthesized once with each order, with the banks as black boxes and synthesis buffers counted.

=================================  ===========  ================  ============================
``FARROW_ORDER``                   Cells        Cell area (um2)   Run
=================================  ===========  ================  ============================
3, cubic Lagrange                  64,391       11,010            trial synthesis, order 3
2, piecewise parabolic             60,042       10,421            trial synthesis, order 2
=================================  ===========  ================  ============================

Both orders exceed the plan, mostly in the timing loop's per-carrier state and pipeline registers, and order 2
comes nearer, so it is the default. Placement removes the synthesis buffers, and the cell counts of the released
layout are given under Floorplan. The record *Trial synthesis and the Farrow order* gives the commands.

Floorplan
=========

The die is a 1.6:1 rectangle, long east-west, and the core sits 2.16 um, eight rows, inside it on every side. The
core is sized for a starting utilization of 54% of standard cells and macros, from the order-2 synthesis that the
floorplan stage reads. Every flop that becomes a scan flop is counted at the area of ``SDFHx1``, and the 61
asynchronous-reset flops of the synchronizers stay plain.

.. list-table::
   :header-rows: 1
   :widths: 26 22 28 24

   * - Figure
     - Value
     - Source
     - Run
   * - flops counted as scan flops
     - 11,813
     - synthesis at ``FARROW_ORDER`` = 2
     - hold-fixed pass
   * - standard cells, scan flops in
     - 9,048.9 um2
     - synthesis at ``FARROW_ORDER`` = 2
     - hold-fixed pass
   * - eight banks
     - 2,247.2 um2
     - 8.36 by 33.6 um each
     -
   * - core area at 54%
     - 20,919 um2
     - (9,048.9 + 2,247.2) / 0.54
     - hold-fixed pass
   * - die
     - 189.216 by 118.260 um
     - 1.600:1, snapped to rows and sites
     - hold-fixed pass
   * - core
     - 184.896 by 113.940 um
     - die less 2.16 um on each side, 21,067 um2
     - hold-fixed pass
   * - utilization at the floorplan
     - 53.6%
     - (9,048.9 + 2,247.2) / 21,067
     - hold-fixed pass
   * - cells after placement
     - 56,667, 8,929.0 um2, utilization 53.1%
     - placement stage, synthesis buffers removed
     - hold-fixed pass
   * - cells on the final layout
     - 60,536, 9,300.0 um2, utilization 54.8%
     - clock trees, timing repair and scan port buffers added, then the recovery
     - release 1.4, recovery run 3

The die height H follows from (1.6 H - 4.32)(H - 4.32) = 20,919 um2, which gives H = 117.86 um. It is rounded up to
a whole number of row pairs (0.54 um), 118.260 um, and the width is 1.6 H = 189.216 um, a whole number of
0.054 um sites. Taking 2.16 um from each side leaves a core of 184.896 by 113.940 um. Placement trades the
synthesis buffers for its own, so the floorplan check accepts a placed utilization from 50% to 62%.

===================  ===============================================================================================
Region               Content
===================  ===============================================================================================
north band           the four lane capture groups at their pins, each with its FIFO just south of it, and the ring
                     writer in the middle
middle band          the eight banks in one row of four facing pairs, the row's middle at 56% of the core height,
                     each pair's west bank mirrored (MY) and east bank R0, pins toward the pair's 12.96 um channel,
                     never rotated
below the banks      the read select stage, centered under the bank row
south-center         Farrow, detector and loop filter, then the output queue and the AXI flops at the south pins
east-center          per-carrier state and register port, beside the east pins
west and east edges  feedthrough stage 1 in a column at the west edge and stage 2 at the east edge, both at the
                     height of the bank row
===================  ===============================================================================================

The bank row sits north of the middle, because the interpolator, loop, state and queue south of it outweigh the
lanes and writer north of it. Its height is snapped to the 2.16 um macro grid, which puts the banks' M4 pins on
tracks, and the banks stand at y = 49.68 um. The four pairs, each 29.68 um wide, are spread evenly along the core
with 13.2 um between them and at the ends, and every bank has a 1.08 um keep-out. The rows are cut around the
keep-outs, and taps stand at most 25 um apart.

Fences hold each lane's 34 capture flops in a 12.96 by 4.32 um box under its pins, and the feedthrough stages in
the west and east columns between the core edge and the bank row's keep-out, over the bank row's height. Global
placement runs with the four capture fences lifted, because the placer's divergence check tripped in these small
regions and stopped the whole placement. The fences are then restored with their flops at their centres, and the
detailed placer legalizes the flops inside them. The feedthrough fences stay throughout.

The feedthrough's pins sit on M6 at the height of the bank row, so its 272 nets cross over the banks, where no
standard-cell logic competes for tracks, and the read select stage stays south of that band. The SRAM pins are on
M4, which is horizontal, so the macros are never rotated. Each bank pair's channel holds its address, write-data
and read-data registers, with room for hold buffers on the SRAM inputs.

The pins are placed by the floorplan script from the ports' names. The exact shapes are in the abstract LEF.

=====  =====  ==================================================================================================
Edge   Layer  Pins
=====  =====  ==================================================================================================
north  M5     lanes 0 to 3 from west to east, each centered on its quarter of the core at a 0.48 um pitch, with
              ``rx_rst_n<n>`` at the west end, then ``rx_data<n>[15:8]``, ``rx_frame<n>``, ``rx_clk<n>`` and
              ``rx_data<n>[7:0]``
south  M5     ``core_clk`` at the middle, ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tsymbol`` and
              ``m_axis_tuser`` west of it and ``m_axis_tdata`` east of it at a 0.48 um pitch, ``core_rst_n`` and
              ``scan_en`` further west, ``scan_in`` from 40 um west and ``scan_out`` from 40 um east of the middle
east   M6     ``ft_out_data`` and ``ft_out_ctrl`` at a 0.128 um pitch, centered on the bank row, each bit at the
              height of its ``ft_in`` bit
east   M4     ``reg_req``, ``reg_ack``, ``reg_we``, ``reg_addr``, ``reg_wdata`` and ``reg_rdata`` at a 0.192 um
              pitch, just south of the bank row
west   M6     ``ft_in_data`` and ``ft_in_ctrl``, as on the east edge
west   M4     ``fabric_rst_n`` and ``fabric_clk``, just south of the feedthrough bits
=====  =====  ==================================================================================================

Clock trees
===========

Each lane's capture flops sit in a fence at its pins and hang on a short dedicated branch of ``rx_clk<n>``, with
an insertion of at most 120 ps and a spread of at most 20 ps. Each data bit's pin-to-D delay must lie within
40 ps of that insertion at SS and at FF, so the data paths are matched to the branch. The rest of the lane, the
FIFO's write side, its valid flag and its synchronizers, hangs on the lane's own tree.

``core_clk`` enters on the south edge, with an insertion of at most 350 ps and a skew of at most 80 ps over all
its sinks, macros included. Flops, clock gates and clock buffers are LVT, because an RVT ``BUFx12`` is 27% slower
at SS and an LVT tree of this size already reaches about 300 ps. The insertion is shared out as follows.

===============================================================  ============
Part of the ``core_clk`` tree                                    Budget (ps)
===============================================================  ============
root, trunk, arm and branch buffers from the south pin           170
leaf drivers, a clock gate or a leaf buffer                      70
leaf nets to the register and bank clock pins                    80
reserve                                                          30
total insertion                                                  350
===============================================================  ============

Every pin of every clock tree must stay within a slew of 60 ps at SS and at FF. Both modes' constraints set this
limit on every clock's paths, the trees are built to meet it at SS, and ``make clock-report`` measures the slew at
every tree pin in each mode at both corners.

Tree structure
--------------

The flow builds every tree with its own script, ``flow/scripts/cts.tcl``, instead of the stock tree builder. The
stock builder put the clock gates on a tree of their own, built two buffer levels under even a seven-flop gate and
then delayed the free registers to match, which gave ``core_clk`` 330 to 470 ps. In the project's trees every sink
of a clock sees the same number of stages, from the leaves up:

* leaf drivers. Each clock gate drives its own sinks, as an ``ICGx5`` copied with the same enables for every
  further 12 fF of sinks or 40 um of spread. A ``BUFx12`` drives each group of free registers up to 20 fF and
  40 um. Each bank clock pin
  (25 fF) takes a leaf buffer of its own at the pin, among its channel registers' leaves, so the banks are clocked
  with their flops and not ahead of them.
* branch levels. Each level takes at most 40 fF, and the first level, which drives clock gates and leaf buffers,
  joins nothing more than 40 um apart. No higher branch joins groups more than 120 um apart.
* arms. Where a group of the top level lies more than 40 um from the trunk, every group gets a chain of arm
  buffers, one for each further 40 um, so that the groups stay balanced. These groups span at most 35 um, so
  that no arm feeds branches on both sides of a bank.
* the trunk at the centroid of what it drives, and a root at the clock pin where the trunk lies more than 40 um
  from it, with a repeater for each further 60 um.

Loads count the pins' capacitance and 0.17 fF per um of estimated M5 wire. Every driver above the leaves is a
``BUFx16f``, as is a leaf whose net spans more than 50 um or which drives a bank clock pin. The leaves are built and
legalized first, and the branches are built on the legalized positions, because legalizing the dense feedthrough
columns moved clock gate copies up to 20 um, across a bank, away from a branch that had been built for them. A
driver whose loads lie on both sides of a bank moves out of the bank row to its nearer edge, because its net would
otherwise cross the bank, where M4 is blocked and M6 carries the feedthrough. Such a driver can then lie far from
the loads on its other side, so a branch group of more than two whose driver moves is split until every load is
within 35 um of it. Clock nets are estimated with M5 wire RC and routed on M4 to M7.

Each lane's clock gate, which stops the capture flops during the lane's reset, is taken off the lane's tree. It is
upsized to an ``ICGx8DC``, placed under the lane's clock pin at the north edge of the core, and drives the lane's
34 capture flops on one short net. ``BUFx12`` delay stages ahead of it aim the capture branch at 75 ps below the
mean arrival of the lane's other registers, a target held within 80 to 105 ps at SS, and stop once the branch is
within 12 ps of it, because sign-off holds every port register within 5% of its clock's period of the clock's mean
arrival, 100 ps for a lane. Each data and frame bit's path then gets ``BUFx2`` delay buffers until its shortest
pin-to-D delay falls no more than 15 ps short of the branch's insertion at SS. Both are judged on the tree stage's
wire estimates, so the routed layout lands a few picoseconds either side (the clock report below).

``fabric_clk`` feeds the two feedthrough columns on opposite edges through one tree. The 120 um branch span keeps
the columns apart, so each has its own branches, and arm buffers join them to the trunk between them. The two
columns should be balanced, because the 272 paths between them cross the whole die and the port budgets at both
edges count from the mean clock arrival. The tree of release 1.3, which release 1.4 keeps, is not: its east column's
mean arrival is 46.1 ps after the west column's at SS and 35.0 ps after it at FF, and every port register stays
within 34.7 ps of the mean arrival, against sign-off's 62.5 ps (release 1.4, recovery run 3).

``make clock-report`` measures the released layout's trees. Their insertion, skew, lane capture and slew figures
are given in *TRB chip integration*, section Clocks, and each feedthrough column's mean clock arrival in its
section Feedthrough.

Constraints
===========

The constraints are written by mode, ``constraints/trb_func.sdc`` and ``constraints/trb_shift.sdc``, and within
each mode by clock and interface. Both define every clock on its own pin: ``core_clk`` at 941.17 ps, the lane
clocks at 2 ns and ``fabric_clk`` at 1.25 ns in ``func``, and every clock at 5 ns in ``shift``. Setup uncertainty is
3% of each ``func`` period (28.3, 60 and 37.5 ps) and 150 ps in ``shift``, and hold uncertainty 8 ps. Both modes
derate every cell and net by 5% either way, and the banks' cells by 10%, because their Liberty is typical only.
Both limit the slew on every clock's paths to 60 ps. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output loads 4 fF. The port delays are those of *TRB interface*, section Ports. In ``func`` the lane inputs count
from the edge at the lane clock's pin. Every other clocked port, and in ``shift`` every clocked port, counts from
the mean clock arrival at its registers, through a reference register that the sign-off command's
``at_mean_arrival`` finds on the layout.

``scan_en`` is held by case analysis, at 1 in ``shift`` and at 0 in ``func``. In ``func`` the case analysis applies
at sign-off and in the hand-off constraints only. The flow leaves ``scan_en`` free, so that the shift paths through the scan flops are timed and
get hold repair. The flow repairs setup at SS, with the ``scan_en`` paths set aside, and hold at SS and FF.

Every timing exception has its reason beside it in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - Paths
     - Modes
     - Exception
     - Reason
   * - from ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
     - both
     - at most 940 ps, clock latency ignored, no hold check
     - The request enters through a two-flop synchronizer, and the bundled data are stable from before it rises.
   * - to ``reg_ack`` and ``reg_rdata``
     - both
     - at most 940 ps, clock latency ignored, no hold check
     - The requester is unclocked and takes ``reg_rdata`` when it sees ``reg_ack`` rise. ``reg_rdata`` is loaded
       at least two ``core_clk`` edges before the ack flop rises, so under these bounds every data bit settles at
       its pin at least two periods less 940 ps before ``reg_ack``, 2 x 941.17 - 940 = 942 ps in ``func`` and
       10 - 0.94 = 9.06 ns in ``shift``, less the clock skew between its flop and the ack flop (*TRB interface*,
       Register port).
   * - from ``core_rst_n``, ``rx_rst_n<n>`` and ``fabric_rst_n``
     - both
     - at most 940 ps, clock latency ignored, no removal or hold check
     - The core and fabric resets are asserted asynchronously and released through two-flop synchronizers.
       ``rx_rst_n<n>``, and ``fabric_rst_n`` for the feedthrough's data stages, enter two-flop synchronizers at
       their D pins, which take both edges at clock edges.
   * - from ``rx_clk<n>`` to ``core_clk`` and from ``core_clk`` to ``rx_clk<n>``
     - both
     - at most 940 ps, clock latency ignored, no hold check
     - The Gray pointers and the core reset's clear cross through two-flop synchronizers, and a FIFO word is read
       only after its pointer has crossed.
   * - from ``scan_en`` to ``fabric_clk`` registers
     - ``func``, flow only
     - at most 940 ps, clock latency ignored, no hold check
     - ``scan_en`` is static in operation, and sign-off holds it, so this path exists only in the flow.

No exception spans ``fabric_clk`` and ``core_clk``, because no path joins them.

Power
=====

The grid has M1 and M2 rails, M5 straps that also cross the banks and reach their M4 supply pins, and a mesh on M8
and M9. Signal routing uses M1 to M7. The block is fed through its M9 straps, and the static drop is judged from
them at SS.

======  =============================================  ================================================================
Layer   Shapes                                         Note
======  =============================================  ================================================================
M1, M2  rails 18 nm wide along every row               They reach the cells' supply pins.
M5      straps 0.12 um wide at a 5.4 um pitch          They join the rails to the mesh.
M5      straps 0.12 um wide at a 1.08 um pitch over    At the core's pitch the bank's own current met too few vias, and
        each bank, joined to its M4 supply pins        its pins dropped the most.
M8      straps 0.5 um wide at a 6 um pitch             The stacked vias from M5 leave an M6 pad as tall as the strap,
                                                       and the deck allows M6 at most 0.64 um tall.
M9      straps 1.6 um wide at a 20 um pitch            They are the block's supply pins.
======  =============================================  ================================================================

The stacked vias from M5 to M8 are spaced at 80 nm and those from M8 to M9 at 114 nm, because the grid generator's
default via arrays break the deck's spacing rules. The grid stage fails unless every bank has vias on both of its
M4 supply pins.

The drop must stay at or below 3% on each rail, which at 0.63 V is 18.9 mV for VDD and for VSS. Each bank counts
at 2.5 mW, or 4.0 mA, and the eight banks draw 31.7 mA at their M4 pins in the middle band. The logic's power is
taken from the workload run's activity at sign-off. For the first grid, the logic was assumed to draw at most
40 mW, twice the banks, so the block draws about 60 mW or 95 mA per rail. Because the bank current enters at a
few pins, the M5 straps over the bank row are the tightest part of the grid. SLVT cells are at most 25% of all
cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - SLVT share of the cells on the final layout, taps and fill aside
     - 1.0% of 59,962
     - release 1.4, recovery run 3

The released layout's static drop on each rail, the chip's share of the 3% and the power at SS are given in *TRB
chip integration*, section Power, because the block's drop and the chip's drop up to the M9 pins add. The banks'
power rests on their typical-only Liberty, so the power figure is an estimate.

Scan
====

Every functional flop is a scan flop, except the first stage of each data synchronizer and both flops of each
reset synchronizer, which need an asynchronous reset that no scan flop has. That makes 45 plain flops: the four of
the core and fabric reset synchronizers, the eight of the lane FIFOs' write-side clears, the 32 first stages of the
pointer synchronizers and the request synchronizer's first stage. The lane reset and fabric run synchronizers have
no asynchronous reset, so their flops are scan flops. Chains never mix clock domains.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Chains
     - Clock
     - Content
   * - 0 to 3
     - ``rx_clk<n>``
     - lane n's 17 falling-edge and 17 rising-edge capture flops, then the rest of the lane
   * - 4
     - ``fabric_clk``
     - both feedthrough stages, up the west column and down the east
   * - 5 to 15
     - ``core_clk``
     - the core, cut from west to east into 11 slabs of equal count

ASAP7's scan flop has only a QN output, so every stage of a chain inverts, and a chain of odd length delivers its
input pattern inverted. The project inserts scan with its own scripts, because ``scan_replace`` fails on ASAP7.
``flow/scripts/scan_swap.tcl`` rebuilds every plain flop as the scan flop of its edge, drive and threshold after
the grid stage. ``flow/scripts/scan_stitch.tcl`` stitches the chains on the placed design by location, each core
slab as a U that starts and ends at the south edge, where the scan ports are, with a ``BUFx4`` at each scan port.
The finish stage traces every chain through the final layout and holds it to the stitched order in
``build/flow/scan_chains.json``. The recovery restitches each chain within its flops (Power and area recovery), and
its finishing stage holds the released layout to ``build/recovery/scan_chains.json``. Every clock gate takes ``scan_en`` on its test enable, so the gated clocks run
during shift.

A lane chain starts with its falling-edge capture flops, then takes the rising-edge capture flops and the rest of
the lane. A rising-edge flop that fed a falling-edge one would pass its bit on in the same cycle and make the
chain one shift short. In this order each change of edge is a half-cycle hop inside the capture fence, no lockup
latch is needed, and every chain shifts a pattern through in as many clocks as it has flops.

The 40 flops of the drop report are stitched with the rest of their domains. ECO 1's layout of release 1.1 placed
those flops into the chains of their siblings instead, as its stages at commit 851887a still do. Each chain's
length and the pattern that it delivers on the released layout are given in *TRB chip integration*, section Scan.

``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate. The placement stage
keeps it out of the placer's timing, removes the repair buffers that the placer strings along it, and builds its own
tree: a ``BUFx16f`` root in the middle of the core drives one ``BUFx12f`` trunk for each of 16 columns, and each
trunk drives ``BUFx6f`` leaves, each at the centre of at most 64 loads of its tile.

Sizes and margins
=================

The per-cycle budget of ``core_clk`` is the period less its setup uncertainty. The SRAM figures include the
derate for the typical-only view and are estimates.

=====================================================  ==========
Item                                                   Value
=====================================================  ==========
period                                                 941.17 ps
setup uncertainty, 3%                                  28.2 ps
left for clock-to-Q, logic, wires, setup and skew      912.9 ps
SRAM access, 218 ps with 10% derate                    240 ps
SRAM setup, 50 ps with 10% derate                      55 ps
E1 to E2, left after the SRAM access                   673 ps
=====================================================  ==========

The constraints carry the uncertainty rounded up to 28.3 ps. The E1 to E2 margin is large, so the tight paths are
elsewhere: the eight bank words converging on the read select stage at E3, and the multiply-adds of the loop.

Throughput follows from the wheel. The lanes bring 16 carriers at 125 MS/s, 2 GS/s in all, each lane at 500 MS/s,
which is 47% of the ``core_clk`` cycles. The wheel gives each carrier a slot every 16 cycles, 66.4 MS/s of output.
The workload asks for 63.125 MS/s per carrier (62.5 MS/s plus 1%), so the wheel has 5.2% in hand.

Each carrier's ring holds 64 words, 128 samples or 1.02 us at 125 MS/s. A reader that keeps up issues as soon as
its word m/2 + 1 is committed, and overflow is declared when the writer would overwrite word m/2 - 1, so a carrier
can fall 61 words (122 samples, 0.98 us) behind before samples are lost. The writes of all 16 carriers come to
0.94 words per cycle over eight banks, 12% of each bank's write port. When two lanes want one bank, the loser
waits in its word queue and its 8-entry lane FIFO. The FIFO's Gray pointers take about four ``rx_clk`` cycles for
a round trip, which leaves about four entries for bank waits.

The output queue has 32 entries and the skid buffer two, so the wheel holds 34 credits. The queue shifts toward
its first entry at each pop, and a thermometer code marks the full entries, so the skid buffer always loads from
entry 0 and no read pointer drives a 32-way mux. A result enters the queue at E12 and moves to the skid buffer
whenever the skid buffer has room, and a credit returns one edge after its
beat. With ``m_axis_tready`` high the beat leaves at E14, so a credit taken at E0 returns at E15 at the earliest.
The credits therefore never stop a wheel that issues every cycle, and 19 entries are left for the equalizer's
stalls. A longer stall backs up into the rings.

ECO 1: lane FIFO drop report
============================

Release 1.0 drops a sample offered to a full lane FIFO without any status. With two carriers of lane n whose step
(*TRB interface*, Lanes) is below 0x1E1E2, the lane's in-range carriers then lose or swap samples while their
overflow bits stay 0. Since ECO 1, every such drop sets the overflow bits of all four carriers of the lane, as a
lane clear does. *TRB interface* gives the behavior at the ports, in Lane FIFO drops.

From release 1.3 the drop report is part of the RTL, and the flow builds it from ``rtl/``. ECO 1's patches and
stages (``eco/``) built release 1.1 on release 1.0's routed database, and they run at commit 851887a. Logic and
layout change below describes that ECO.

Design
------

The report is carried in band. On the write side, ``drop_pending`` is set at an ``rx_clk<n>`` edge where a word
meets a full FIFO, and cleared at the next edge that writes a word. Each FIFO entry holds one more bit, bit 33,
which takes ``drop_pending`` as the word is written, so a set bit says that one or more words were dropped just
before this one. The ring writer's lane input register ``held`` takes bit 33 with the word, and when the writer
pops a word with the bit set, ``overflow_set`` of the lane's four carriers rises at the next edge. The register
port's sticky overflow register then takes it as it takes every other set.

The bit is written at the same edge as the word's other 33 bits, under the entry's clock gate, and is read only
after the Gray write pointer has crossed and shown the entry full. It is therefore one more bit of the entry's
word and crosses under the existing scheme. No synchronizer is added and the crossing list is unchanged. The
write side can see the FIFO full for longer than it is, through its stale copy of the read pointer, so it may
drop a word early, but it never overwrites an unread entry. A drop and a write never share an edge, two drops
before one write give one report, and no report is given twice.

A lane reset discards a waiting flag and the FIFO's words, and the lane clear that always follows it sets the same
four bits. A core reset clears the flag, the FIFO, the writer and every status bit. A flagged word that is popped
in the cycle of a lane clear is discarded with the clear, which sets the bits anyway. A word popped before the
first frame after a clear is reported even though the writer drops the sample.

Report latency
--------------

The report rides on the next word that the FIFO accepts. When the FIFO is full from the write side's view, at
most eight words are ahead of that word, and it enters at most three ``rx_clk<n>`` cycles after the writer's next
pop of the lane. Because the writer pops a lane only when its word queue and input register hold at most one word
between them, and an even sample fills no queue slot, the flagged word is popped after at most five head words of
the lane have been written. A head word waits at most 2 cycles for its carrier's last write to count, 8 for the
wheel's move hold, 3 for the move rotation, 1 for the move itself and 3 for its bank's rotation, about 18 cycles in
all when it needs a move and about 4 when it does not. Every carrier needs at most one move in any five words, so
the flagged word is popped about 100 cycles after the drop, and about 130 when an earlier drop has shifted the
pairs. Two cycles more set the bits. The interface states 200 ``core_clk`` cycles. The drop latency probe of the
verification section timed the 120 drops of the patched overflow run: every report with the lane sending landed two
edges after its word's pop, at most 16 ``core_clk`` edges after its drop, and 52 edges after the restart where the
lane clock had stopped. The probe shows the drops that the run makes, not the worst case.

``make formal`` proves the bound in ``tests/formal/drop_report.sby`` on the RTL in ``rtl/``: the lane FIFO with its
Gray pointer synchronizers, the core reset synchronizer, both lane reset synchronizers, the ring writer and the
register port. Flops and synchronizers are modeled as in the lane FIFO proof (see Lane FIFO and lane reset
proofs). The proof follows one freely chosen drop through ``drop_pending``, bit 33 of the next written entry,
``held`` bit 33, ``overflow_set`` and the register port's sticky overflow register. It assumes what the interface
states and what the count above gives:

* ``core_clk`` toggles at every solver step, so a synchronizer bit can resolve half a period late. Each
  ``rx_clk<n>`` period lasts 2 to 2.5 ``core_clk`` periods, in any order, which covers 2 ns against 0.941 ns and
  the bench's lane offsets of -25,000 to +30,000 ppm. Step 1 below takes any clocks.
* Both resets start asserted, hold over four edges of both clocks and are never asserted again.
* A drop is followed only once the read side runs and its lane clear is done, because that clear sets the same
  four bits for an earlier drop. Step 1 proves that both hold from the fourth ``core_clk`` edge after both resets
  end.
* The lane offers a sample at every ``rx_clk<n>`` edge from the drop until the report.
* The writer leaves a valid FIFO head unpopped for at most 18 ``core_clk`` cycles in a row. The writer pops
  whenever its input register and word queue hold at most one word, so a valid head waits only while the head word
  waits for its write, which the count above puts at 18 cycles when it needs a move.

The writer's word queue, head position and move grants are cut and left free, and the head-wait assumption stands
for them. The register port is read without its own assertions, because the installed SystemVerilog reader
rejects the ``$rose`` and ``$stable`` of one of them, and the FIFO's and the writer's own assertions are left out
as in the lane reset proof. The proof has three steps, each assuming only what the steps before proved:

* Step 1 (task ``step1``, smtbmc z3, k-induction of depth 6, any clocks) shows the order of the pointers and their
  synchronized copies, where the report waits at each stage, that at most eight pops come before the flagged
  word's, and that the waiting cycles are at most 18 per pop plus the current wait. It also shows what the resets
  do: an edge of a clock inside the core reset clears that clock's side, and the two lane reset synchronizers show
  the reset from their second edge inside it and its end only after it.
* Step 2 (task ``step2``, the same engine, with the clocks above) times the crossings and bounds the cycles with an
  empty head to 11 before the flagged word is written and 3 after.
* Step 3 (task ``prove``, abc pdr with aigsmt z3) derives from both that the lane's four overflow bits are set by
  ``core_clk`` edge 199 after the drop, so that an access that starts at edge 200 reads them.

Two tasks search from reset with no lemmas and must fail: ``short``, with the bound at 16, and ``reach``, which
must find a drop and its report. ``make formal`` at commit 5529397 ran the five tasks at three jobs on a shared
machine, so the times are a guide only.

.. list-table::
   :header-rows: 1
   :widths: 18 26 20 10 16 10

   * - Task
     - Engine
     - Depth or bound
     - Expected
     - Result
     - Time (s)
   * - ``step1``
     - smtbmc z3
     - k-induction, depth 6
     - pass
     - pass
     - 667
   * - ``step2``
     - smtbmc z3
     - k-induction, depth 6
     - pass
     - pass
     - 15
   * - ``prove``
     - abc pdr, aigsmt z3
     - bound 200
     - pass
     - pass
     - 8
   * - ``short``
     - smtbmc z3, no presat
     - bound 16, depth 100
     - fail
     - fail at step 91
     - 318
   * - ``reach``
     - smtbmc z3, no presat
     - depth 100
     - fail
     - fail at step 87
     - 104

Later resets are left out of the proof. A core reset clears a waiting report with the FIFO, and the lane clear at
the end of a lane reset sets the report's four bits itself. That a later reset therefore adds no case to the bound
is an argument, not part of the proof.

A drop that no later word follows has no bound: if ``rx_clk<n>`` stops with no lane reset, the flag waits for the
next accepted word. Once the lane sends again, the same count holds from its first edge. The write side's copy of
the read pointer moves only on ``rx_clk<n>`` edges, so a FIFO that was full at the stop looks full for two edges
after the restart and can drop the first samples too, which the same flag reports.

Logic and layout change
-----------------------

The patch, ``eco/eco1_rtl.patch``, touches ``trb_lane_fifo``, ``trb_ring_writer``, ``trb_core`` and ``trb``.
It adds 40 registers: ``drop_pending`` of each lane on ``rx_clk<n>``, bit 33 of each lane's eight entries on the
entry clock gates, and bit 33 of each lane's ``held`` on the writer's lane input gates. It changes the next state
of the 16 ``overflow_set`` registers. Nothing else changes.

The new registers' cones are copied from the resynthesized netlist. The cone of ``overflow_set`` is the writer's
whole move arbitration, and its copy, 283 cells from the new netlist, was tried first. On the routed layout it
missed setup at SS by 36 ps, and its loads on the arbitration's nets slowed the release's own move and bank
write enable paths by up to 30 ps. The patch therefore keeps each ``overflow_set`` register's release logic and
ORs the new term into its D, next state = old next state OR (``rst_n`` AND ``in_valid[n]`` AND ``held[n][33]``),
which is the patched RTL's next state. The equivalence check against the resynthesized netlist proves it
register by register.

The change is made as an ECO on release 1.0's routed database, and the release's RTL, constraints and flow stay
as they are. ``make eco1`` copies the release sources to ``build/eco1/src``, applies the patches and runs these
stages.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - synthesis
     - The patched RTL is synthesized exactly as release 1.0 was, and its netlist is linked on its own
       (``eco/scripts/eco1_logic.tcl``).
   * - patch
     - ``eco/scripts/eco1_patch.tcl`` finds the 40 new registers by name, gathers each one's fan-in cone down
       to registers, macros and ports, and copies its logic cells into release 1.0's database, passing through
       the synthesis buffers. A cone input is the same register's output in the layout, read from the branch
       of its buffer tree nearest to the new cell. The new flops are scan flops of their siblings' size on
       their siblings' clock and ``scan_en`` nets, each entry bit on its entry's clock gate and each ``held``
       bit on its lane's input gate. The 16 ``overflow_set`` registers keep their logic, and one OR2 a carrier
       adds the drop term, a NOR3 a lane of the inverted outputs of ``in_valid``, ``held`` bit 33 and the core
       reset. Gates that drive nothing any more would be swept; this patch leaves none. Each new flop goes into
       its sibling's scan chain just ahead of it.
   * - place and global route
     - ``eco/scripts/eco1_place.tcl`` takes the fill out, holds every start cell and legalizes the new cells,
       takes the wires off the start nets whose pins changed and routes those and the new nets globally. It
       then repairs slew, load and setup at SS with every start net held, and every start cell but those that a
       new net reaches, so that only new cells are sized or buffered, and legalizes again. It repairs no hold:
       the new paths met hold at FF in the flow's extraction and in sign-off, where the worst hold stayed on
       release 1.0's own bank write path.
   * - detailed route
     - ``eco/scripts/eco1_route.tcl`` routes the unrouted nets in detail. The router keeps the routed nets
       unless a new wire needs their tracks. The start fill that no new cell covers is put back as it was.
   * - finish
     - The flow's own finishing stage fills the gaps, traces every chain against the ECO's chain file and
       writes the final views, and the DEF is streamed to GDS as release 1.0 was.

``signoff/trb_eco1.toml`` signs the ECO off. Its ``[frozen]`` table starts from release 1.0's routed database and
keeps the ports, pins, pin order, outline, placement and clock tree, with the new flops and the swept gates as its
only exceptions.

Power and area recovery
=======================

The flow's routed layout meets every target, and its cells still carry the cost of closure. The recovery takes
power and area back from that layout without changing the function, and its result is the released layout. Its
goals are at most 91.5 mW (``power_mw``) and 9,574 um2 (``cell_area_um2``). They were set from the measurement of
release 1.1 before the first recovery, 7% off the logic's 26.6 mW and 3% off its 9,869.7 um2, and the released
layout has met them since release 1.2. The recovery first ran on release 1.1's routed layout and gave release
1.2; those stages and ``signoff/trb_recovery.toml`` run at commit 851887a. From release 1.4 the same stages
(``flow/recovery.mk``) follow the flow's finishing stage.

What the measurement shows
--------------------------

``runs/recovery_measure.rst`` measures release 1.1. Of its 93.46 mW, the banks take 66.9 mW and the other cells
26.5 mW. The clock network takes 11.6 mW of that. The tree's buffers and gates, 6.9 mW, are held by the recovery,
and the registers' clock pins, 4.7 mW, follow the registers' threshold voltage. The repair buffers take 3.5 mW,
mostly in the wires that they drive, and the 4,660 hold buffers 0.44 mW and 340 um2. Nearly every cell has 30 ps of
setup slack at every corner in both modes. Every hold buffer on a scan path sits on a hop between two clock nets,
and most have more slack than the extracted skew needs.

The flow's routed layout of release 1.4 is alike: 92.58 mW and 9,787.1 um2, with 3,589 SLVT cells and 3,944 hold
buffers, and 59,829 of its 61,753 timed cells have 30 ps of setup slack at every corner in both modes.

Means
-----

Each means runs as a stage on the flow's routed database, with the clock tree held. The savings are those of the
trials on release 1.1's layout that chose the settings, taken at SS on its activity before routing.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Means
     - What it changes
     - Expected saving
   * - Threshold voltage
     - Every cell with 30 ps of setup slack at SS, TT and FF in both modes moves up one flavour, SLVT to LVT and
       LVT to RVT, the registers included. A change stays only while every path through the cell keeps 25 ps of
       setup slack at SS, the cell keeps 5 ps of hold slack at FF, and its output slew stays within 150 ps at SS,
       or within 10% of its own where that was higher. Cells below 30 ps are not touched. The
       clock tree's buffers and gates, the banks, the scan enable tree and the synchronizers are left out. The
       hold stage puts the lane capture data paths back to their flavours in the flow's layout, since RVT there
       stretched the pin-to-D delay beyond its window. The pin shapes do not change, so no net is routed again.
     - 3,188 SLVT and 4,897 LVT logic cells and 10,742 registers. With sizing, the logic's 26.55 mW fell to
       25.02 mW on release 1.1's extracted wires
   * - Sizing
     - The same cells move one drive down where the smaller cell is also narrower, and the cells driving them
       keep their hold margin. The cell keeps its origin.
     - 1,560 cells, 38 um2
   * - Narrow drives
     - The same cells in the XNOR2, XOR2, AOI21, OAI21, AOI22, OAI22, AOI211 and AOI221 families move to the
       kit's drive below x1 (xp5 or xp33) where that cell is narrower, under the same margins and slew bound, in
       two steps. The flow bars these drives at placement to ease congestion; here each keeps its origin in the
       routed layout and frees room, and its nets are routed again. The NAND2, NOR2, NAND3 and NOR3 gates are left
       as they are: narrowing them gave 0.029 um2 and 0.01 to 0.03 uW each, for two rerouted nets each.
     - About 6,800 gates. A trial on release 1.1's extracted wires that narrowed every family changed 13,608
       cells, took 452 um2 off and the logic from 24.99 to 23.92 mW; the XNOR2 and XOR2 gates gave 0.61 mW of
       it and the listed families about 250 um2
   * - Hold buffers off the scan paths
     - A chain of hold buffers loses buffers from its tail while its worst slack, less their delays at SS and FF,
       keeps 8 ps at every corner in both modes, and 15 ps on paths into the banks, whose views are typical only.
     - 198 buffers, 14 um2
   * - Scan chain restitch
     - Each chain keeps its flops, its clock, its first and last flop and its order of active edges. Within each
       run of one edge, the next flop is the nearest one left, and a flop on another clock net, or whose clock
       arrives later, counts as farther. The old hold buffers and repeaters on the scan paths go. The place
       stage puts a repeater halfway along a hop whose slew at the scan input is above 250 ps at SS, and hold
       buffers in front of each scan input that has less than 10 ps of hold slack, at global route.
     - Hops between clock nets from 7,900 to 4,000, and about 2,100 buffers or 150 um2 less those put back
   * - Repair buffers
     - None is removed. A trial took out the 1,096 placement repair buffers with 50 ps of setup slack at every
       corner and room for their delay in hold, and put each back where its joined net then had a slew above
       120 ps at a load or less than 25 ps of setup slack at its driver at global route. 1,031 came back, since
       the routed wires still need them for slew (``runs/recovery.rst``).
     - None

Stages
------

``make recovery`` runs the stages below on ``build/flow/6_final.odb`` into ``build/recovery``, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - slack
     - ``flow/scripts/recovery_slack.tcl`` times the flow's layout with its extraction, one session for each mode
       and corner, and writes each cell's worst setup and hold slack.
   * - size
     - ``flow/scripts/recovery_size.tcl`` reads the layout at SS and FF with the extracted wires, which still fit,
       and changes threshold voltage, size and then narrow drives in batches. After each batch every changed cell
       that misses a margin is put back, until none does.
   * - chains
     - ``flow/scripts/recovery_chains.tcl`` decides and takes out the hold buffers, restitches the chains and
       writes the new chain file and the lists of removed cells and changed nets.
   * - place
     - ``flow/scripts/recovery_place.tcl`` takes the fill out and the wires off the changed nets and the nets of
       resized cells, routes globally, puts repeaters on long scan hops and hold buffers in front of the short
       scan inputs, and legalizes the new cells with every start cell held.
   * - detailed route
     - ``flow/scripts/recovery_route.tcl`` routes the unrouted nets in detail and puts back the start fill that no
       new cell covers. If that fails, as on release 1.3's layout, where a kept pin lost its access point
       (DRT-1231), the second attempt takes the wires off every signal net but the clock nets and routes them all
       from their guides.
   * - hold repair
     - ``flow/scripts/recovery_hold.tcl`` first puts every cell from an ``rx_data`` or ``rx_frame`` pin to its
       capture flop, and the flop, back to its master in the flow's layout, a change of flavour only. It then extracts the
       routed layout and times it at SS and FF as sign-off times the functional mode, with the constraints read
       after the extracted wires, so that each port budget counts from the register that sign-off chooses. On each path below 10 ps
       of setup slack at SS, with ``scan_en`` at 0, the three slowest cells not yet changed move one flavour
       faster, in rounds until none is below, at most 400 cells; the narrowed gates' nets were routed again after
       the size stage judged them on the flow's wires. Each register or bank input below 5 ps of hold slack gets hold buffers in front of
       it, one for each 7 ps that it lacks, legalized with every other cell held, and the detailed route runs
       again on the changed nets. Global route had passed the scan inputs at 10 ps, and the extracted wires
       still left some short.
   * - finish
     - The flow's finishing stage fills the gaps, traces every chain against the recovery's chain file and
       writes the final views, and the DEF is streamed to GDS.

``signoff/trb.toml`` signs off the released layout. Its ``[frozen]`` table starts from the flow's routed
database and keeps the ports, pins, pin order, outline, placement and clock tree, with the removed buffers as its
only exception. Its goals, the two above and the stages' own bounds, were written before the first run. The bound
on resized cells, 26,000, is the one that release 1.2's recovery set for the narrow drives from the trial's
counts. The bound on rerouted nets was raised from 32,000 to 62,000, every signal net, before the second run, when
the route stage's full second attempt was added.

Verification
============

The bit-exact reference model of *TRB interface*, ``model/trb_model.py``, comes before the RTL.
``model/gen_cases.py`` runs it to write the testbench's vectors into ``tests/cases``.
While no move happens and the registers are constant, a carrier's output sequence depends only on its input
samples and registers, not on the cycle of any issue. The model follows the cycle rules only for moves, enables
and register writes.

The self-checking top-level testbench ``trb_tb`` in ``tb/trb_tb.sv`` is written from this specification and
compares every output sample with the model. A run is selected with ``+test=NAME`` and an optional
``+seed=N``.

========================  ==========================================================================================
Run                       What it covers
========================  ==========================================================================================
``test=workload``         every carrier at 125 MS/s in with RATE set for 63.125 MS/s out, every output compared with
                          the model. It prints ``FIGURE carrier_msps_min``, the lowest per-carrier output rate
                          measured from each carrier's first output over at least 4,000 input samples, judged
                          against 62.5 MS/s. Its activity gives the power.
``test=backpressure``     random ``m_axis_tready``, scored against the model for loss and repetition, with
                          AXI4-Stream assertions
``test=loop_lock``        loop lock at a rate offset, compared with the model, and the lock bit
``test=registers``        every register's reset value, read and write, W1C, unused addresses, four-phase handshake
                          assertions. Then a lane FIFO backlog: every carrier at RATE 0x28000 on ramp samples, so
                          that mu alternates between 0 and one half and every sample changes an output, and
                          ``core_clk`` stopped for exactly five lane cycles at an edge clear of every lane clock
                          edge while all lanes send. Each FIFO then takes five samples before any ``core_clk``
                          edge reads the first. The stops repeat until each lane's first stopped sample has fallen
                          at every entry, every output is predicted and no overflow bit may be set. The run fails
                          on fewer than five rising or five falling lane edges in a stop, or if 40 stops do not
                          reach every entry
``test=pipeline_writes``  RATE, KP and KI writes timed at every cycle of a carrier's pipeline, compared with the
                          model
``test=lane_reset``       each ``rx_rst_n<n>`` alone mid-traffic, 16 ns long (the minimum) at every phase of the
                          carrier rotation, scored for samples in the wrong ring, the first sample accepted at
                          the third rising edge after the release, and an access in the first cycle after the reset
``test=core_reset``       ``core_rst_n`` alone mid-traffic and in each of the four handshake phases, a request held
                          across the release acknowledged at the seventh edge, and an access in the first cycle
                          after the reset
``test=all_resets``       all resets together at their minimum lengths, 8 ns for ``core_rst_n``, 16 ns for
                          ``rx_rst_n<n>`` and 5 ns for ``fabric_rst_n``, from a random start state and at 16
                          offsets from a lane word
``test=overflow``         ring overflow and recovery, with an overflow in each of the 16 wheel positions and each
                          move predicted exactly from the advanced instant, then CTRL writes that wait while a
                          move of their carrier is due, with every lane at full rate and no sample lost. Since
                          ECO 1, in the patched bench, a last phase gives lane 2 carriers 2 and 6 RATE 0 and
                          watches carriers 10 and 14 in range at mu 0 on counted samples, so that an output shows
                          a lost or foreign sample. Two stopped carriers fill the FIFO only now and then, so the
                          phase also stops ``core_clk`` for 40 ns while lane 2 keeps sending and the other lanes'
                          clocks are held. Every status read is predicted: 0 before a drop, the lane's four bits
                          after an output has shown one, set again after each W1C, the lane clear's bits after a
                          lane reset with a report waiting, and 0 after it with the rates in range. A further
                          phase drops a sample that no later sample follows: lane 2 sends alone into its full
                          FIFO with ``core_clk`` stopped, and its clock stops before ``core_clk`` restarts.
                          Accesses timed to the edge read nothing for 1,000 cycles of the stop and the lane's
                          four bits at most 200 cycles after the lane restarts. A second drop is followed by a
                          lane reset that starts in the stop, with the clock run eight cycles before the release.
                          Nothing is read before the release, the lane clear's four bits after it, and no stale
                          report once the lane sends again
``test=enable``           carrier enable and disable, no beat of a carrier after its disable is acknowledged where
                          ``m_axis_tready`` stays high and the output queue holds no backlog, a
                          disabled carrier's window held 33 words behind, and enabling writes applied at every edge
                          of a word period and every wheel phase while all carriers are disabled, with no overflow
                          bit set. A cover point finds the window that each enable's first outputs show. A window
                          one word behind at an edge by which another trial, whose even half went out no later
                          before its reference edge, already showed the move made, means that the write was
                          applied over a due silent move not yet made. The run fails if no trial shows that
``test=lane_clocks``      lane clocks at other phases and at ppm offsets
``test=feedthrough``      the feedthrough's two-edge latency, and ``fabric_rst_n`` alone mid-traffic with a transfer in
                          the first cycle after it
========================  ==========================================================================================

The testbench cannot reach inside the design, so internal properties are concurrent SVA assertions inside the RTL
modules. They cover the ring and FIFO pointers, one phase advance per issue, every write-back reaching its own
carrier by E19, and no read and write of one SRAM row at one edge. The port properties, the four-phase handshake and
AXI4-Stream, are SVA in the testbench. The testbench also checks in every run that ``reg_rdata`` holds the access's
value at the edge before ``reg_ack`` rises. Assertions inside the units report a fault where and when it happens,
while the comparison with the model may see it much later or not at all (*Assertion-based verification*, section The
idea).

The project's own checks cover what the testbench and the sign-off command do not.

======================  ===========================  ========================================================
Check                   Command                      What it covers
======================  ===========================  ========================================================
lane FIFO proof         ``make formal``              ``tests/formal/lane_fifo.sby``: the FIFO's clear, its
                                                     reads in write order through lane resets of any length,
                                                     and the discard of every word from before a lane reset
                                                     that holds three ``rx_clk<n>`` and then eight
                                                     ``core_clk`` edges. Tasks with one ``core_clk`` edge
                                                     fewer and with a core reset that holds no edge must fail.
lane reset proof        ``make formal``              ``tests/formal/lane_reset.sby``: the lane reset reaches
                                                     the ring writer only at ``core_clk`` edges, and the
                                                     writer accepts each popped word once. Three tasks must
                                                     fail on release 1.2.1's lane FIFO.
drop report bound       ``make formal``              ``tests/formal/drop_report.sby``: the drop report's
                                                     200-cycle bound under the assumptions of Report latency,
                                                     in three steps. A task at a bound of 16 must fail and a
                                                     search from reset must reach a drop and its report.
four-state simulation   ``scripts/xsim.sh``          Icarus on the RTL or a netlist (``tests/xsim``), with
                                                     ``core_clk`` stopped in reset and then every reset held
                                                     8 ns. No control output is unknown after reset.
scan shift simulation   ``scripts/scan_shift.sh``    every chain of a stitched netlist (``tests/scan``), with
                                                     the resets inactive and ``scan_en`` high. Each pattern
                                                     must leave after its chain's length, with its inversions.
floorplan check         ``make check-floorplan``     ``flow/check_floorplan.tcl`` on the placed design:
                                                     aspect, margin, utilization, banks, keep-outs, fences,
                                                     pin sides, layers and scan flops
placement gate          ``make gate``                ``flow/scripts/gate.tcl``: legal cells and macros, and
                                                     every supply pin on its grid
clock report            ``make clock-report``        ``flow/scripts/clock_report.tcl`` on the final layout at
                                                     SS and FF, in each mode: ``core_clk`` insertion and skew
                                                     over all sinks, banks included, each lane's capture
                                                     insertion, spread and pin-to-D delays, the feedthrough
                                                     columns, and the slew at every clock-tree pin against
                                                     the constraints' limit
hand-off read-back      ``make handoff``             every view read back as a chip reads it, with the
                                                     layout's worst slacks and port slacks matched to 0.1 ps,
                                                     and the lane skew report at SS and FF, which must pass
drop latency probe      ``tests/probes/``            the bench's overflow run with a probe bound in beside
                        ``drop_latency_probe.sh``    it, which may read inside the design.
                                                     It times every lane FIFO drop to its report in
                                                     ``core_clk`` edges against the 200-cycle bound, a
                                                     report that waits across a stop of the lane clock from
                                                     the restart, and fails on a drop that is never reported.
silent drop on the      ``eco/tests/``               ECO 1, at commit 851887a: the patched overflow run on
release RTL             ``release_rtl_drop.sh``      release 1.0's RTL, which must fail as a silent drop. It
                                                     fails itself when given the patched RTL.
======================  ===========================  ========================================================

``make formal`` runs the three proofs at three jobs, lists each task's outcome and fails unless every task ends as
its file expects, a pass or a failure. It is run by hand and is part of neither ``make ci`` nor ``make signoff``.
At commit 5529397 its 18 tasks all ended as expected and the target exited 0, after 15 min 42 s on a shared
machine. The results of each task are given under Lane FIFO and lane reset proofs and under Report latency. The
proofs leave three points open:

* The register port's assertions, among them the check that ``reg_rdata`` is stable when the ack flop rises, are
  checked only in simulation, in every bench run. The drop report proof reads the port without them, because the
  installed SystemVerilog reader rejects that check's ``$rose`` and ``$stable``.
* The drop report's bound is proved only for drops after the first resets. That later resets add nothing is an
  argument (see Report latency).
* ``rd_valid`` is not gated by the core reset and can stay 1 until the first ``core_clk`` edge inside a core reset.
  The ring writer does not pop then, because its pop includes the synchronized core reset. This rests on the RTL
  and not on a proof.

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutants checks beside the flow through
placement, the placement gate, the floorplan check and ``signoff run --early``. Coverage has been in it since the
RTL freeze.

Release 1.4 has one configuration, ``signoff/trb.toml`` on the RTL in ``rtl/``, the bench in ``tb/`` and the
released layout in ``build/recovery``. The
mutant and coverage figures below come from two runs of this command at commit 876d538, one for the first draw and
one with ``--seed 2`` for the second::

   signoff run signoff/trb.toml --only lock,design,bench,coverage,mutants -j 3

That commit has the present RTL and an earlier bench, and the final sign-off run may renew the figures. Coverage is
99.7% of lines and 99.5% of branches. Survivors are named by place as well as by number, because a draw's numbers
move when the RTL changes.

The first draw is caught 30 of 30 over all modules and 17 of 20 in control logic, within the limits. None of the
three survivors changes what the ports show under this specification.

========  ================================  ==========================================================================
Mutant    Change                            Why no run fails
========  ================================  ==========================================================================
92        one lane always ahead of another  It only reorders bank writes between lanes, which the lane FIFOs absorb
          in the bank write arbitration     at the specified rates.
          (``trb_ring_writer.sv`` line
          266)
98        the pending CTRL carrier          The bundled address is stable before ``reg_req`` rises, so it is
          reloaded while no request is      equivalent for any requester that keeps the handshake.
          seen
          (``trb_reg_port.sv`` line 116)
109       bank 1's write clock gate open    Only the SRAM's write pins change while no write is enabled.
          whenever out of reset
          (``trb_sram_bank.sv`` line 36)
========  ================================  ==========================================================================

The second draw is caught 29 of 30 over all modules and 17 of 20 in control logic. No sequence at the ports inside
the operating range (a step that the carrier wheel can serve, 0x1E1E2 or more) shows any of its four survivors.

========  ================================  ==========================================================================
Mutant    Change                            Why no run fails
========  ================================  ==========================================================================
18        bank 4's registered write         The write row and word registers load only with a real write, so between
          enable stuck at 1                 writes the macro rewrites the row that it last wrote with the word that
          (``trb_sram_bank.sv`` line 49)    it already holds. Only a core reset changes the pair, which moves the row
                                            to 0 and writes a stale or zero word there. Row 0 of bank 4 is word 4 of
                                            carrier 0, and after a core reset a read of that word waits until word
                                            6 is committed, so word 4 has been written again by then.
95        the lane clear no longer blocks   A lane reset of at least its minimum length leaves the FIFO empty when
          a popped sample                   the read side leaves the reset, because every word from before it is
          (``trb_ring_writer.sv`` line      discarded (the lane FIFO proof's stale task shows this for three
          144, ``accept``)                  ``rx_clk<n>`` and eight ``core_clk`` edges). The first word after the
                                            reset is written at the third ``rx_clk<n>`` edge after the release at
                                            the earliest, and the read side sees it two ``core_clk`` edges later,
                                            after the edge that raises the clear pulse, the third or fourth
                                            ``core_clk`` edge after the release. No sample is popped at that edge,
                                            so the input register is never valid while the clear pulse is high
                                            inside the operating range.
98        carrier 8's mid-symbol history    After a core reset every carrier is disabled, and it issues only after a
          ``h`` not cleared by the core     write of 1 to its CTRL. That write is a 0 to 1 change, and its clear
          reset                             zeroes ``h`` before the first issue, so the reset's own clear of ``h``
          (``trb_carrier_state.sv`` line    is never the one that counts.
          91)
109       the wheel's move hold timers not  A timer left running holds moves off its carrier for at most five
          cleared by the core reset         cycles after the release. A core reset empties every ring, so the first
          (``trb_carrier_wheel.sv`` line    move, silent or overflow, needs at least 34 written words, which is far
          168)                              later.
========  ================================  ==========================================================================

Three kinds of mutant show at the ports only under conditions that the bench sets up on purpose. A low product
bit of the order-2 interpolator shows only where a product lies one step below a rounding boundary, which the
overflow run gives carrier 15 by its phase and samples. Output credits of 33 for 34 show when a stalled output
drains after an idle slot, as in the enable run. A lane FIFO entry written again while still unread, such as lane
2's entry 0 written with entry 4, loses a word only while the FIFO holds five words, which the registers run's
backlog phase brings about (*TRB design review*, R26).
