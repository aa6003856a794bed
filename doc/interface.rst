=============
TRB interface
=============

The block takes 16 carriers of complex samples from four DDR lanes and delivers one stream of timing-corrected
samples on AXI4-Stream, one output per issue of a carrier. You set each carrier's rate, loop gains and enable, and
read its lock and overflow status, through an unclocked four-phase register port. A 272-bit fabric bus passes
through on its own clock. This document gives everything that you see at the ports and every formula, so that a
model built from it matches the block bit for bit.

Ports
=====

Each budget inside the block is the period, less its 3% setup uncertainty and the outside delay. A lane's budget
counts from the clock edge at its clock pin. Every other clocked port's budget counts from the mean arrival of its
clock at the block's port registers. Every input is taken as driven by a ``BUFx4_ASAP7_75t_R``, and every
output as loaded with 4 fF. The register port and the resets are asynchronous, so their wiring inside the block is
bounded to 0.94 ns and has no hold check. Lane ports exist for n = 0 to 3.

In ``shift`` every clock runs at 5 ns. Every clocked input and output, the lanes included, then has at most 40% of
the period, 2 ns, outside the block, counted from the mean clock arrival at its port registers. The register port
and the resets keep their 0.94 ns bound. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.

============================  ===  =====  ===========================  ====  ==========================================
Port                          Dir  Width  Clock                        Edge  Timing budget
============================  ===  =====  ===========================  ====  ==========================================
``core_clk``                  in   1                                   S     941.17 ps, insertion at most 350 ps, skew
                                                                             at most 80 ps
``core_rst_n``                in   1      asynchronous                 S     see Resets
``rx_clk<n>``                 in   1                                   N     2 ns, each cycle from 1.94 to 2.06 ns,
                                                                             jitter included, insertion at most
                                                                             120 ps, spread at most 20 ps
``rx_rst_n<n>``               in   1      asynchronous                 N     see Resets
``rx_data<n>``                in   16     ``rx_clk<n>``, both edges    N     valid from 350 ps before to 350 ps after
                                                                             every edge at the pin, pin-to-D within
                                                                             40 ps of the insertion
``rx_frame<n>``               in   1      ``rx_clk<n>``, both edges    N     as ``rx_data<n>``
``m_axis_tdata``              out  32     ``core_clk``                 S     output delay 400 ps, 513 ps from the
                                                                             register's clock to the pin
``m_axis_tuser``              out  4      ``core_clk``                 S     as ``m_axis_tdata``
``m_axis_tsymbol``            out  1      ``core_clk``                 S     as ``m_axis_tdata``
``m_axis_tvalid``             out  1      ``core_clk``                 S     as ``m_axis_tdata``
``m_axis_tready``             in   1      ``core_clk``                 S     input delay 420 ps, 493 ps from the pin to
                                                                             the skid registers, setup included
``reg_req``                   in   1      asynchronous                 E     at most 0.94 ns to its synchronizer
``reg_ack``                   out  1      ``core_clk`` flop            E     at most 0.94 ns from its flop
``reg_we``                    in   1      bundled with ``reg_req``     E     at most 0.94 ns to its register
``reg_addr``                  in   7      bundled with ``reg_req``     E     as ``reg_we``
``reg_wdata``                 in   32     bundled with ``reg_req``     E     as ``reg_we``
``reg_rdata``                 out  32     settles before ``reg_ack``   E     at most 0.94 ns from its register
``fabric_clk``                in   1                                   W     1.25 ns, both columns balanced
``fabric_rst_n``              in   1      asynchronous                 W     see Resets
``ft_in_data``                in   256    ``fabric_clk``               W     input delay 625 ps, 588 ps from the pin
                                                                             to stage 1, setup included
``ft_in_ctrl``                in   16     ``fabric_clk``               W     as ``ft_in_data``
``ft_out_data``               out  256    ``fabric_clk``               E     output delay 600 ps, 613 ps from stage
                                                                             2's clock to the pin
``ft_out_ctrl``               out  16     ``fabric_clk``               E     as ``ft_out_data``
``scan_en``                   in   1      static                       S     not timed, drives the scan enable of every
                                                                             scan flop and the test enable of every
                                                                             clock gate
``scan_in``                   in   16     the chain's clock            S     chain n at bit n, 40% of the period
                                                                             outside in both modes, counted from the
                                                                             falling edge of ``rx_clk<n>`` for chains
                                                                             0 to 3
``scan_out``                  out  16     the chain's clock            S     chain n at bit n from the chain's last
                                                                             flop, 40% of the period outside in both
                                                                             modes, tied low in the RTL
============================  ===  =====  ===========================  ====  ==========================================

Lanes
=====

A sample is complex, with 16-bit two's complement I and Q, and is written {I[15:0], Q[15:0]} with I high. Lane n
carries carriers n, n+4, n+8 and n+12 in that order, repeating, one sample per ``rx_clk<n>`` cycle at 500 MS/s.
I is sampled on the rising edge and Q on the following falling edge, with the clock center-aligned to the data.
``rx_frame<n>`` is 1 on both edges of carrier n's sample and 0 on every other edge. The block takes a sample as a
frame sample only when ``rx_frame<n>`` was 1 on both its edges.

The block numbers the samples of a lane by position. A sample with frame 1 is position 0 (carrier n), and each
following sample takes the next position (n+4, n+8, n+12, then n again). A frame of 1 always restarts the count at
position 0. After a reset or a lane clear, samples are dropped until the first sample with frame 1. Each lane
crosses into ``core_clk`` through an 8-entry FIFO, and a sample offered while it is full is dropped.

The FIFO never fills while every enabled carrier's step (``RATE`` plus its correction, see Phase advance) is 0x1E1E2
or more, which is the most output that the carrier wheel serves (66.4 MS/s per carrier at 125 MS/s in). In every
bench run at such rates with ``core_clk`` running, a probe outside the bench saw at most two of the eight entries in
use. A lower step asks for more output than the wheel serves, so the carrier overflows continuously, and its
overflow moves hold up the lane's head. With two or more such carriers on one lane (for example at ``RATE`` 0), the
FIFO can fill, and a sample of any of that lane's four carriers is then dropped. With one such carrier on a lane,
the FIFO never fills. With two such carriers a drop is rare, but it is certain while ``core_clk`` is stopped and the
lane keeps sending. Until the next frame bit, the lane's later samples then go to the wrong carriers.

Since ECO 1, the block reports every such drop in the overflow bits of all four carriers of the lane, as in
Lane FIFO drops below.

Sample stream
=============

The stream is an AXI4-Stream master on ``core_clk``. A beat transfers at an edge where ``m_axis_tvalid`` and
``m_axis_tready`` are both high, and ``m_axis_tready`` acts at that same edge. While ``m_axis_tvalid`` is high and
``m_axis_tready`` low, the beat and ``m_axis_tvalid`` are held.

=====================  =============================================================
Signal                 Content
=====================  =============================================================
``m_axis_tdata``       the output sample, yI in [31:16] and yQ in [15:0]
``m_axis_tuser``       the carrier number, 0 to 15
``m_axis_tsymbol``     1 for the on-time sample of a symbol, 0 for the mid-symbol one
=====================  =============================================================

Each issue of a carrier produces exactly one beat, and a carrier's beats leave in the order of its issues. A result
moves from the output queue to the port registers whenever they have room, so while ``m_axis_tready`` is high the
queued beats leave one per cycle. The mix of carriers in the stream depends on when their samples arrive, so a
checker compares each carrier's sequence on its own. ``m_axis_tvalid`` is 0 from the moment ``core_rst_n`` is
asserted, and a beat that was offered and not taken then is withdrawn.

Register port
=============

The port is unclocked and uses a four-phase handshake with bundled data.

1. You set ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raise ``reg_req``.
2. The block samples ``reg_req`` through a two-flop synchronizer, performs the access once, drives ``reg_rdata``
   and raises ``reg_ack``.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack``. You start the next request only after ``reg_ack`` is low.

The bundled signals must be stable from before ``reg_req`` rises until after ``reg_req`` falls. ``reg_rdata`` holds
the addressed register's value at the start of each access, which for a write is the value before the write. It is
valid while ``reg_ack`` is high and is kept until the next access starts or a core reset. ``reg_ack`` rises at the
fifth ``core_clk`` edge after ``reg_req`` rises (two for the synchronizer, one that starts the access and loads
``reg_rdata``, and two more), and falls at the third edge after ``reg_req`` falls. A write other than CTRL is
applied at the edge that starts the access. A CTRL write is held from that edge until the carrier's last write-back,
and it is applied, and ``reg_ack`` rises, at the first edge from the fifth on at which its carrier is idle (see
Concurrent requests).

``reg_rdata`` is loaded at least two edges before ``reg_ack`` rises. In ``func`` every ``reg_rdata`` bit therefore
settles at its pin at least 942 ps, less the clock skew between its flop and the ack flop, before ``reg_ack`` rises
there. Within the 80 ps skew limit of ``core_clk`` that is at least 862 ps. In ``shift`` the margin is 9.06 ns less
that skew. You can latch ``reg_rdata`` when you see ``reg_ack`` rise.

``reg_ack`` is the ack flop ANDed with the synchronized core reset, so it goes low as soon as ``core_rst_n`` is
asserted, even while ``core_clk`` is stopped. A request that is still high when the reset ends is served once, as a
new request. When ``core_rst_n`` rises between two edges, such a request is acknowledged at the seventh ``core_clk``
edge after the release: two edges for the reset synchronizer, two for the request synchronizer, one that starts the
access and two before the acknowledge. A request that rises after the release is acknowledged at the later of the
fifth edge after ``reg_req`` rises and the seventh edge after the release. A requester that has seen ``reg_ack``
must lower ``reg_req`` before
``core_rst_n`` is released. Every write is idempotent, so a request served again after a reset does no harm.

Register map
============

Addresses 0x00 to 0x4F hold one register per carrier c at the base address plus c. Other addresses read 0 and
ignore writes, unused bits read 0 and ignore writes, and writes to read-only fields are ignored.

========  ====================  ======  ======  ==========  =============================================
Address   Name                  Bits    Access  Reset       Content
========  ====================  ======  ======  ==========  =============================================
0x00 + c  ``RATE[c]``           [17:0]  rw      0x20000     input samples per output, u2.16
0x10 + c  ``KP[c]``             [15:0]  rw      0           proportional gain, unsigned
0x20 + c  ``KI[c]``             [15:0]  rw      0           integral gain, unsigned
0x30 + c  ``CTRL[c]``           [0]     rw      0           enable
0x40 + c  ``STATUS[c]``         [1:0]   r/w1c   0           bit 0 lock (read-only), bit 1 overflow (sticky,
                                                            write 1 to clear), set by an overflow move, a
                                                            lane clear and, since ECO 1, a lane FIFO drop
0x50      ``LOCK_ALL``          [15:0]  ro      0           lock bit of carrier c at bit c
0x51      ``OVERFLOW_ALL``      [15:0]  r/w1c   0           overflow bit of carrier c at bit c, the same bits
                                                            as ``STATUS[c]`` bit 1
0x52      ``LOCK_THRESHOLD``    [15:0]  rw      0x0400      lock threshold for all carriers
0x53      ``ID``                [31:0]  ro      0x54524201  block identifier
========  ====================  ======  ======  ==========  =============================================

A RATE, KP, KI or LOCK_THRESHOLD write is applied in one cycle. An issue uses the RATE, KP and KI values held in
the cycle after its issue edge E0 (see Issue), so a write applied at E0 is used by that issue. An on-time output
compares its error with the LOCK_THRESHOLD held in the cycle between E15 and E16 of its issue.

Formats and formulas
====================

All arithmetic is two's complement and exact. Every intermediate is wide enough that nothing wraps, ``>>>`` is
an arithmetic right shift (it rounds toward minus infinity), and x mod N lies in 0 to N - 1.

============  ===============================================================
Function      Definition
============  ===============================================================
sat16(x)      x clamped to [-32768, 32767]
sat18(x)      x clamped to [-131072, 131071]
sat32(x)      x clamped to [-2^31, 2^31 - 1]
clamp(x,a,b)  x clamped to [a, b]
============  ===============================================================

Ring
----

Carrier c has a committed word count W_c (11 bits, mod 2048), 0 after a core reset. Samples of carrier c are
numbered s = 0, 1, 2 and so on after the core reset, counting only the samples of committed words. Sample s lies
in word s >> 1, in the even half (bits [31:0]) when s is even and the odd half (bits [63:32]) when s is odd. Each
half is {I, Q}. Word w of carrier c lies in bank (w + c) mod 8, at row 8c + ((w mod 64) >> 3).

A pair buffer per carrier holds the even sample until the odd one arrives, and the word is then written whole.
W_c increments only after the word's write edge has passed, so a read issued after that returns it.

Issue
-----

The phase of carrier c is P = {m[11:0], mu[15:0]} (28 bits). m is the sample index of the next timing instant
(mod 4096) and mu its fraction, u0.16. After a core reset m = 2 and mu = 0. With j = m >> 1 (11 bits), an issue
reads words j - 1, j and j + 1 (mod 2048) and takes the four samples from them. x(i) is the carrier's sample i,
with i taken mod 4096 like m.

======  =====================  =============  =============  =====================
m       x(m-1)                 x(m)           x(m+1)         x(m+2)
======  =====================  =============  =============  =====================
even    odd half of j - 1      even of j      odd of j       even of j + 1
odd     even half of j         odd of j       even of j + 1  odd of j + 1
======  =====================  =============  =============  =====================

The wheel's slot counter runs 0 to 15, one step per ``core_clk`` cycle, and carrier c is considered in the cycle
whose slot is c. The edges of an issue are numbered from E0, the ``core_clk`` edge that registers it, and the
wheel samples the carrier's m and W_c two edges before E0. The carrier issues when all of these hold, and
otherwise the slot is a bubble:

* ``CTRL[c]`` bit 0 is 1,
* word j + 1 is committed, that is ((W_c - j - 2) mod 2048) < 1024,
* an output credit is free,
* no move of this carrier lands at E0 or at either of the two edges before it,
* no CTRL write to this carrier is waiting.

The wheel takes the enable and a waiting CTRL write in the cycle after it samples m, and a CTRL write waits from
the edge that starts its access.

Phase advance
-------------

Issue k of a carrier reads and interpolates at P(k). The phase of its next issue is::

   step(k)   = clamp(rate(k) + c(k-1), 0, 2^18 - 1)
   P(k+1)    = (P(k) + step(k)) mod 2^28

rate(k) is the carrier's RATE captured at issue k (u2.16), and c(k-1) is the correction of the carrier's previous
issue (s2.16, 18 bits), which is 0 for the first issue after a reset or an enable. P(k+1) is written at E4 of
issue k, and c(k) is written at E19 of issue k. The correction c(k) of issue k therefore steers the read of issue
k + 2, through the phase written at E4 of issue k + 1. When the carrier issues in consecutive turns of the wheel,
that is 20 cycles after the issue edge of read k.

Overflow and moves
------------------

Before writing word W_c of carrier c, the writer forms D = (W_c - j + 1) mod 2048 with the carrier's current m,
read as a signed 11-bit number.

* An enabled carrier with D >= 64 overflows. Its sticky overflow bit is set, m := 2 (W_c - 32) mod 4096, mu is
  kept and the lock counter is cleared. The integrator, correction, history and symbol toggle are kept.
* A disabled carrier with D >= 34 is moved silently. m := 2 (W_c - 32) mod 4096 and mu := 0, and neither the
  overflow bit nor the lock counter changes.

The move takes effect before the word is written, which happens in a later cycle. A move never meets a phase
advance. Moves are held off a carrier from its slot decision until one edge after its phase advance at E4, and
in the cycle after a CTRL write to it is applied, so an issue defers a move by up to 7 cycles and the word waits
with it. Because the
check is made before every word, an overflow move always starts from the advanced instant at D = 64, and the
carrier's next issue reads at m = 2 (W_c - 32) = 2 (m >> 1) + 62, with mu kept.

A disabled carrier is moved as soon as the even half of its next word arrives, ahead of that word's write. Its
window therefore stays 33 words behind the writer once its ring holds that much data.

A lane clear, caused by ``rx_rst_n<n>``, empties the pair buffers of the lane's four carriers (the even sample is
discarded and W_c is unchanged), drops the lane's samples until the next frame bit and sets those four carriers'
overflow bits.

Lane FIFO drops
---------------

Since ECO 1, a sample dropped at a full lane FIFO sets the overflow bit of each of the lane's four carriers n,
n+4, n+8 and n+12, in ``STATUS[c]`` bit 1 and in ``OVERFLOW_ALL``, exactly as a lane clear sets them. Nothing
else follows from the drop: no move is made, mu, the lock counter and the loop state are kept, and the carriers of
other lanes are not affected. A disabled carrier of the lane gets its bit too.

The report travels with the lane's next sample that the FIFO accepts, as one more bit of that FIFO entry, so it
crosses into ``core_clk`` with the sample. The writer sets the four bits two ``core_clk`` edges after it takes
that sample from the FIFO, whether or not it keeps the sample, and a register access that starts at the third
edge or later reads them. Several drops before the next accepted sample give one report.

* While ``rx_clk<n>`` runs and the lane keeps sending, the bits are readable at most 200 ``core_clk`` cycles
  after the ``rx_clk<n>`` edge that drops the sample, counting only cycles in which ``core_clk`` runs.
* If ``rx_clk<n>`` stops after a drop with no lane reset, the report waits for the lane's next accepted sample.
  Once the lane sends again, the bits are readable at most 200 ``core_clk`` cycles after the first rising edge of
  ``rx_clk<n>``. The write side's copy of the read pointer moves only on ``rx_clk<n>`` edges, so a FIFO that was
  full when the clock stopped still looks full for two edges after the restart. The first samples can then be
  dropped too, and they are reported with the same bits.
* A lane reset while a report waits discards it with the FIFO's words, and the lane clear that follows the reset
  sets the same four bits. When the lane reset ends before or with a core reset, the core reset clears them, as
  it does for any lane clear (see Concurrent requests).
* A lane reset can start while ``rx_clk<n>`` is stopped after a drop. Nothing is reported while the clock stays
  stopped, with or without the reset. ``rx_clk<n>`` must run for at least eight cycles before the reset ends (see
  Resets). The waiting report is then discarded, nothing is reported before the reset ends, and the lane clear at
  its end sets the four bits.
* A core reset discards a waiting report and clears every overflow bit. No drop from before it is reported after
  it, unless a lane reset that ends later sets the bits through its lane clear.
* A W1C of a bit at the edge that sets it leaves the bit set. A report can land between your read of the bits and
  the write that clears them, and that write then clears it. The write's ``reg_rdata`` holds the value before the
  write, so compare it with what you read.

Enable and disable
------------------

Writing ``CTRL[c]`` bit 0 from 0 to 1 clears the carrier's mu, integrator, stored correction, history p and h,
symbol toggle and lock counter, and keeps m. The next output is on-time. Writing 0 stops issues from the next slot,
and issues already in the pipeline complete with their outputs and write-backs before ``reg_ack`` rises. Their beats
can still wait in the output queue and follow the acknowledge. While ``m_axis_tready`` stays high, the last one
leaves within 34 cycles of it.

Farrow interpolator
-------------------

I and Q are interpolated separately with the same formulas. The inputs are xm1 = x(m-1), x0 = x(m), x1 = x(m+1),
x2 = x(m+2) (signed 16 bits) and mu (unsigned, 0 to 65535). The block is built with ``FARROW_ORDER`` = 2 unless
the parameter is set otherwise. With ``FARROW_ORDER`` = 3 (cubic Lagrange)::

   a3  = -xm1 + 3*x0 - 3*x1 + x2
   a2  = 3*xm1 - 6*x0 + 3*x1
   a1  = -2*xm1 - 3*x0 + 6*x1 - x2
   mu6 = (mu * 10923) >> 16
   h2  = a2 + ((a3 * mu) >>> 16)
   h1  = a1 + ((h2 * mu) >>> 16)
   y   = sat16(x0 + ((h1 * mu6 + 32768) >>> 16))

With ``FARROW_ORDER`` = 2 (piecewise parabolic, alpha = 1/2)::

   a2  = xm1 - x0 - x1 + x2
   a1  = -xm1 - x0 + 3*x1 - x2
   h1  = a1 + ((a2 * mu) >>> 16)
   y   = sat16(x0 + ((h1 * mu + 65536) >>> 17))

Output, detector and loop filter
--------------------------------

Each carrier has a symbol toggle t, 1 after a reset or an enable. An output is on-time when t = 1, and it is sent
with ``m_axis_tsymbol`` = t, after which t flips. The history holds p, the last on-time output, and h, the last mid
output, both 0 after a reset or an enable. For an on-time output y, using p and h from before this output::

   e_raw = hI*(pI - yI) + hQ*(pQ - yQ)
   e     = sat16(e_raw >>> 15)

The history is then updated, p := y after an on-time output and h := y after a mid output. The loop filter runs
for every issue k, with kp and ki (unsigned 16 bits) captured at the issue and integ a signed 32-bit value::

   on-time:  integ := sat32(integ + ki*e)
             c(k)  = sat18((kp*e + integ) >>> 14)      (sum formed at 34 bits, integ already updated)
   mid:      c(k)  = sat18(integ >>> 14)               (integ unchanged)

The lock counter lc (4 bits) changes at every on-time output. It becomes min(lc + 1, 15) when abs(e) is below
``LOCK_THRESHOLD`` and 0 otherwise, with abs(e) formed at 17 bits. The lock bit is lc = 15. The counter is cleared
by a reset, an enable and an enabled carrier's overflow move. An overflow move's clear takes effect at its own edge
and wins over an update at that edge, and a later update counts from 0. The correction of every output, and the
integrator and lock counter of an on-time output, are written at E19 of its issue.

Feedthrough
===========

``ft_out_data`` and ``ft_out_ctrl`` equal ``ft_in_data`` and ``ft_in_ctrl`` delayed by exactly two rising edges of
``fabric_clk``. While ``fabric_rst_n`` is low, ``ft_out_ctrl`` is 0 at once, without a clock edge, and the control
bits of both stages are cleared. The data bits are not reset. ``ft_out_data`` can still change at the first two
rising edges of ``fabric_clk`` after ``fabric_rst_n`` falls, and then holds its value until the reset ends. From the
fourth rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises, both outputs again follow the inputs two edges
later. Until then ``ft_out_ctrl`` stays 0, and ``ft_out_data`` can change from the third edge.

Resets
======

Every reset is active low. ``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released through a
two-flop synchronizer in their domain. ``rx_rst_n<n>`` enters two two-flop synchronizers, one on ``rx_clk<n>`` and
one on ``core_clk``, which take both its edges at clock edges, so the block never sees a lane reset between clock
edges. While a domain is in reset, no port that it serves accepts a transfer.

=================  ===============================================================================
Reset              Effect at the ports
=================  ===============================================================================
``core_rst_n``     ``m_axis_tvalid`` and ``reg_ack`` low at once. Registers, rings, queue and carrier
                   state return to their reset values, every lane FIFO is emptied and lane samples
                   are dropped.
``rx_rst_n<n>``    lane n's samples are dropped, then lane n is cleared as in Overflow and moves
``fabric_rst_n``   ``ft_out_ctrl`` low at once, ``ft_out_data`` held after two ``fabric_clk`` edges (see
                   Feedthrough)
=================  ===============================================================================

Each reset must be held for at least the length in the table, with every clock that it clears running. For
``core_rst_n`` and ``fabric_rst_n`` that is four cycles of the slowest clock whose logic they clear. A lane reset
clears no pointer of the lane's FIFO. It stops the FIFO's write side, and while the core side sees the lane in reset
the FIFO discards its words, so the reset must last until the last of them is discarded. The derivation is in *TRB
timing-recovery elastic sample buffer*, section Resets.

=================  ==================================  =========  ===========
Reset              Clocks that it clears               ``func``   ``shift``
=================  ==================================  =========  ===========
``core_rst_n``     ``core_clk`` and every ``rx_clk``   8 ns       20 ns
``rx_rst_n<n>``    ``rx_clk<n>`` and ``core_clk``      16 ns      80 ns
``fabric_rst_n``   ``fabric_clk``                      5 ns       20 ns
=================  ==================================  =========  ===========

A lane reset can start while ``rx_clk<n>`` is stopped, but the clock must then run for at least eight cycles (16 ns)
before the reset ends, so that the write side stops and its last words cross and are discarded. ``core_rst_n`` must
also last until a requester that has seen ``reg_ack`` has lowered ``reg_req``. When ``rx_rst_n<n>`` rises between
two edges, the first sample that lane n can accept is the one whose I is captured at the third rising edge of
``rx_clk<n>`` after the release. After a core reset, the first sample that lane n can accept is the one whose I is
captured at the second rising edge of ``rx_clk<n>`` after the second ``core_clk`` edge after the release. A reset
may lose samples but never creates one.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - a read and a write of one ring word
     - They never meet at one edge. A read fetches only committed words, j - 1 to j + 1, so never word W_c,
       which is the next to be written. Word W_c takes the row of word W_c - 64, and the overflow check moves
       the window off that row before the word is written.
   * - two or more lanes on one bank in one cycle
     - One rotating priority, advancing every cycle, picks one, and the others wait in their word queues and
       lane FIFOs. Each bank takes at most one write per cycle, and the order of words within a carrier is kept.
       The order between lanes is free.
   * - a RATE, KP or KI write and an issue of that carrier
     - The issue uses the value held in the cycle after its E0. A write applied at E0 or before is used by this
       issue, and a later one from the carrier's next issue.
   * - a LOCK_THRESHOLD write and an on-time output in flight
     - The output's lock comparison uses the value held in the cycle between E15 and E16 of its issue.
   * - a CTRL write and a carrier in flight
     - The write waits, with ``reg_ack`` low, until the carrier's last issue has written back at E19. It is
       applied, and ``reg_ack`` rises, at a later edge at which the carrier does not issue, the fifth after
       ``reg_req`` rises at the earliest. The wait is at most 21 cycles, and the write never meets a write-back.
   * - an overflow move and the carrier's slot or phase advance
     - A move never meets an advance, because it is held off from the slot decision until one edge after the
       advance. A move that lands at E0 or at either of the two edges before it makes the slot a bubble.
   * - an overflow move and a CTRL write of the same carrier
     - A waiting write does not hold the move. A move made before the edge that applies the write follows the
       rule for the carrier's old state, and lands at the next edge. No move is made in the cycle after that
       edge, and later moves follow the rule for the new state.
   * - a W1C write and a new overflow of one bit
     - The bit stays set.
   * - a lane FIFO drop and a W1C write of the lane's bits (since ECO 1)
     - A report that lands at the write's edge leaves the bits set, and one that lands later sets them again. A
       report that lands before the write's edge is cleared by it, and the write's ``reg_rdata`` shows it.
   * - a lane FIFO drop and a lane reset or lane clear (since ECO 1)
     - The lane clear sets the same four bits, so the drop is seen even when the reset discards its report.
   * - a lane FIFO drop and ``core_rst_n`` (since ECO 1)
     - The core reset discards the report and clears the bits.
   * - a register read and a status update
     - The read returns the value held in the cycle before the edge that starts the access.
   * - a register request and ``core_rst_n``
     - ``reg_ack`` falls at once. An unacknowledged request still high at release is served once, and is
       acknowledged at the seventh edge after a release between two edges. A requester that has seen ``reg_ack``
       lowers ``reg_req`` before release, so nothing is served twice.
   * - ``rx_rst_n<n>`` and lane n's traffic
     - The samples in the lane's capture registers and FIFO, and the even samples waiting in its pair buffers,
       are lost. Words already paired are written. The lane's four carriers' overflow bits are set, and no sample
       reaches another carrier's ring. Other lanes are not affected.
   * - ``rx_rst_n<n>`` overlapping ``core_rst_n``
     - A lane reset that ends after the core reset clears the lane and sets its carriers' overflow bits. One
       that ends before, or at the same time, leaves them clear. When the two end within one ``core_clk`` cycle of
       each other, either outcome is correct, so read ``STATUS`` after the resets rather than predicting it.
   * - a beat offered and ``core_rst_n``
     - ``m_axis_tvalid`` falls and the beat is withdrawn.
