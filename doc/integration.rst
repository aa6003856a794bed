====================
TRB chip integration
====================

The block ``trb`` is the timing-recovery elastic sample buffer, delivered as one flat hard macro of 189.216 by
118.260 um with its eight SRAM banks inside. You give it three kinds of clock, five resets, a scan enable and a
supply feed on M9. What its ports carry, and when, is specified in *TRB interface*. How it is built is described in
*TRB timing-recovery elastic sample buffer*. This document gives what you need to place it, feed it, constrain it
and test it in the chip.

Every measured figure below stands in a table beside the run that produced it, named as in the table of runs,
*Runs*. When a new back-end run replaces the layout, the tables are refreshed with its figures and
its name.

Release 1.4
===========

Release 1.4 is release 1.3 with its power and area recovered, and the same function and ports. The recovery
stages now follow the flow's finishing stage, so the released layout is the recovered one. Its outline, pins,
pin order and clock tree are those of release 1.3, and every release 1.3 cell stays where it was, apart from the
hold buffers and scan repeaters that the recovery removed. Cells changed threshold flavour, size and drive in
place, new hold buffers and scan repeaters fill gaps, and every signal net was routed again. Some gates use the
kit's drives below x1 (xp5). A top whose flow bars them for its own placement still reads them in this
block's netlist and Liberty-based timing. A top built for release 1.3 places and connects release 1.4 unchanged.
Take its views from ``build/recovery/handoff/``, which ``make signoff`` writes from the released layout, and the
scan order from ``build/recovery/scan_chains.json``.

The scan chains keep their flops, clocks, ports and lengths, but their order changed, so a pattern set written for
release 1.3's order shifts wrong bits into release 1.4.

The table gives the figures that a top sees, from the released layout's sign-off run and clock report (*Release
1.4* in the run records).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup WNS func at SS, hold WNS at FF
     - +7.3 ps, +4.7 ps
     - +17.6 ps, +4.6 ps
   * - ``core_clk`` insertion and skew at SS
     - 319.0 ps, 69.6 ps
     - 319.4 ps, 68.5 ps
   * - worst lane capture insertion at SS, pin-to-D at SS
     - 82.6 ps, -14.6 to +30.0 ps
     - 84.0 ps, -14.1 to +31.4 ps
   * - lane port skew
     - 57.9 ps
     - 57.9 ps
   * - power
     - 92.58 mW
     - 90.22 mW
   * - cell area
     - 9,787.1 um2
     - 9,300.0 um2

Release 1.3
===========

Release 1.3 is a new run of the flow from the merged RTL, which now contains ECO 1. It left out the power and area
recovery of release 1.2. Its views were ``build/flow/handoff/``, which ``make signoff`` writes at commit 7d19133
from the flow's final layout. The drop report of release 1.1 behaves as before. Three changes reach the ports:

* Register port. ``reg_ack`` rises two ``core_clk`` edges later than in release 1.2, at the fifth edge after
  ``reg_req`` rises, and a request held across a core reset is acknowledged at the seventh edge after the release. A
  CTRL write is still acknowledged at the first edge from the fifth on at which its carrier is idle. ``reg_rdata``
  now settles at the block's pins before ``reg_ack`` rises, by the margin given in *TRB interface*, Register port,
  so your requester can latch it when it sees ``reg_ack`` rise. Keep the difference of your wiring delays from the
  two pins to the requester well inside that margin.
* Lane reset. ``rx_rst_n<n>`` must be held longer than in release 1.2, and a lane reset that starts while
  ``rx_clk<n>`` is stopped must see eight cycles of ``rx_clk<n>`` before it ends (see Resets).
* Feedthrough. While ``fabric_rst_n`` is low, ``ft_out_data`` can still change at the first two rising edges of
  ``fabric_clk`` after the fall, and then holds its value until the reset ends. ``ft_out_ctrl`` is 0 at once, as
  before, and control and data restart at the same edge after the release.

Its outline, pins and pin order are release 1.2's, but every cell was placed again, so the scan chains, clock tree
and timing views are new. The table gives the figures that a top sees, from the fourth run of release 1.3 and its
sign-off run; ``make signoff`` from a clean checkout of commit 9cc0ef0 rebuilt the same layout and gave the same
figures (*Release 1.3* in the run records).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup WNS func at SS, hold WNS at FF
     - +19.8 ps, +5.1 ps
     - +7.3 ps, +4.7 ps
   * - ``core_clk`` insertion and skew at SS
     - 284.6 ps, 39.7 ps
     - 319.0 ps, 69.6 ps
   * - worst lane capture insertion at SS, pin-to-D at SS
     - 86.1 ps, -15.6 to +30.4 ps
     - 82.6 ps, -14.6 to +30.0 ps
   * - lane port skew
     - 52.6 ps
     - 57.9 ps
   * - power
     - 91.01 mW
     - 92.58 mW
   * - cell area
     - 9,381.5 um2
     - 9,787.1 um2

Release 1.2
===========

Release 1.2 is release 1.1 with its power and area recovered, and the same function and ports. Its outline,
pins, pin order and clock tree are those of release 1.1, and every release 1.1 cell stays where it was, apart from
the hold buffers and scan repeaters that the recovery removed. Cells changed threshold flavour, size and drive in
place, and new hold buffers and scan repeaters fill gaps. Some gates use the kit's drives below x1 (xp5). A top whose
flow bars them for its own placement still reads them in this block's netlist and Liberty-based timing. A top built for release 1.1 places and connects release 1.2
unchanged. Its views were ``build/recovery/handoff/``, which ``make signoff`` writes at commit 851887a from the
recovered layout.

The scan chains keep their flops, clocks, ports and lengths, but their order changed, so a pattern set written for
release 1.1's order shifts wrong bits into release 1.2.

The table gives the figures that a top sees, from the recovered layout's sign-off run and clock report of the
recovery's fourth run (*Release 1.2* and *Power and area recovery* in the run records).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup WNS func at SS, hold WNS at FF
     - +17.9 ps, +2.1 ps
     - +19.8 ps, +5.1 ps
   * - worst lane capture insertion at SS, pin-to-D at SS
     - 86.5 ps, -15.8 to +32.1 ps
     - 86.1 ps, -15.6 to +30.4 ps
   * - lane port skew
     - 53.2 ps
     - 52.6 ps
   * - power
     - 93.46 mW
     - 91.01 mW
   * - cell area
     - 9,869.7 um2
     - 9,381.5 um2

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, made on release 1.0's routed layout. Its outline, pins, pin order,
placement of every release 1.0 cell and clock tree are those of release 1.0, so a top built for release 1.0 places
and connects release 1.1 unchanged. Its views were ``build/eco1/handoff/``, which ``make signoff`` writes at commit
851887a from the ECO layout.

The one functional change is in the status. Since ECO 1, a sample that a lane FIFO drops sets the overflow bit of
each of the lane's four carriers, in ``STATUS[c]`` bit 1 and ``OVERFLOW_ALL``, within 200 ``core_clk`` cycles,
counting only cycles in which ``core_clk`` runs, while the lane keeps sending (*TRB interface*, Lane FIFO drops).
Software that sees a carrier's overflow bit can no longer take the carrier's samples for whole. A report can land
between your read of the bits and the write that clears them, so compare the clearing write's ``reg_rdata`` with
what you read. A lane FIFO drops only with two or more of the lane's carriers whose step (``RATE`` plus its
correction) is below 0x1E1E2, or while ``core_clk`` is stopped and the lane keeps sending.

The tables below give release 1.0's figures, from the hold-fixed pass. On the ECO layout they moved by at most
1.2 ps, as the run record *ECO 1: lane FIFO drop report* lists.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup WNS func at SS, hold WNS at FF
     - +18.2 ps, +2.1 ps
     - +17.9 ps, +2.1 ps
   * - worst lane capture insertion at SS, pin-to-D at SS
     - 86.3 ps, -15.7 to +30.9 ps
     - 86.5 ps, -15.8 to +32.1 ps
   * - lane port skew
     - 52.7 ps
     - 53.2 ps
   * - power
     - 93.43 mW
     - 93.46 mW

Hand-off views
==============

``make handoff`` builds the views from the released layout's routed database into ``build/recovery/handoff/``,
and ``make signoff`` runs it as its last step. None of these files is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - File
     - Content
     - How to read it
   * - ``trb.gds``
     - the routed layout with fill. The cell ``fakeregfile_128x64`` is empty, because the kit has no layout for
       the bank.
     - Merge it with the kit's cell GDS, as the flow does, and treat the banks as black boxes.
   * - ``trb.lef``
     - the abstract: outline, every pin on its layer, and obstructions over the whole outline on M1 to M9
     - Read it after the kit's technology LEF. The chip routes nothing across the block.
   * - ``trb.v``
     - the final netlist, one module ``trb`` with the scan chains stitched, without supply ports and without
       fill, tap or decap cells
     - Link it with the kit's LVT, RVT and SLVT cell Liberty and the bank's Liberty.
   * - ``trb_ss.spef``, ``trb_ff.spef``
     - parasitics of every routed net, from one extraction (see Known limits of the views)
     - Read the file of your corner onto the netlist, with ``read_spef -path`` and the instance name in a flat
       chip session.
   * - ``trb_ss.lib``, ``trb_ff.lib``
     - timing model of the block at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), libraries ``trb_ss`` and ``trb_ff``,
       with ``VDD`` and ``VSS`` as supply pins
     - Read one file per timing session, in the session of its corner. Each model was written with only its own
       corner loaded.
   * - ``trb_func_ss.sdc``, ``trb_func_ff.sdc``, ``trb_shift_ss.sdc``, ``trb_shift_ff.sdc``
     - the constraints of ``func`` and ``shift`` at SS and at FF, flattened, with every port delay resolved to a
       number for this layout
     - Time the block flat in the chip with them, or hold your own port constraints to them. They need no other
       file.
   * - ``trb_lane_skew_ss.rpt``, ``trb_lane_skew_ff.rpt``
     - the lane capture skew at SS and at FF (see Clocks)
     - Read it as text. Its last line is the verdict, and ``make handoff`` removes a report that does not pass.

The committed constraints count each port budget, apart from the lanes' in ``func``, from the mean clock arrival
at the block's port registers. In the resolved files that arrival is added into each input delay and taken from
each output delay, so every delay counts from the ideal clock edge at the block's pin.

``make handoff`` also reads the views back as a chip would. For each mode and corner it links the netlist on that
corner's Liberty, annotates every loaded driver from the parasitics and times the resolved constraints. The worst
setup and hold slack and both slacks of every port must match those of the layout to 0.1 ps, and the timing model
must read back with all 770 signal ports. Every clock-to-output delay of the FF model must be shorter than the same
delay at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Read-back
     - Result
     - Run
   * - ``func`` at SS
     - setup +17.59 ps, hold +17.91 ps, 1,540 port slacks match
     - release 1.4, recovery run 3
   * - ``func`` at FF
     - setup +254.16 ps, hold +4.58 ps, 1,540 port slacks match
     - release 1.4, recovery run 3
   * - ``shift`` at SS
     - setup +131.51 ps, hold +25.59 ps, 1,540 port slacks match
     - release 1.4, recovery run 3
   * - ``shift`` at FF
     - setup +229.71 ps, hold +5.16 ps, 1,540 port slacks match
     - release 1.4, recovery run 3
   * - timing models
     - 770 signal ports each, 350 clock-to-output arcs, FF from 0.47 to 0.61 of SS
     - release 1.4, recovery run 3

Outline and pins
================

The die is 189.216 by 118.260 um, long east-west, as the floorplan sized it and the RTL freeze fixed it, and the
core lies 2.16 um inside it on every side. The pins
are placed for the neighbours that the port budgets assume: the channelizer on the north, the equalizer on the
south, the LDPC decoders on the west and the packet processor on the east. Each pin's exact shape is in the LEF.

=====  =====  ===========================================================================================
Edge   Layer  Pins
=====  =====  ===========================================================================================
north  M5     lanes 0 to 3 from west to east, each centered on its quarter of the core at a 0.48 um pitch:
              ``rx_rst_n<n>`` at the west end, then ``rx_data<n>[15:8]``, ``rx_frame<n>``, ``rx_clk<n>``
              and ``rx_data<n>[7:0]``
south  M5     ``core_clk`` at the middle of the edge, ``m_axis_tready``, ``m_axis_tvalid``,
              ``m_axis_tsymbol`` and ``m_axis_tuser`` west of it, ``m_axis_tdata`` east of it,
              ``core_rst_n`` and ``scan_en`` further west, ``scan_in`` 40 um west and ``scan_out`` 40 um
              east of the middle
east   M6     ``ft_out_data`` and ``ft_out_ctrl`` at a 0.128 um pitch over the height of the bank row,
              each bit at the height of its ``ft_in`` bit
east   M4     the register port at a 0.192 um pitch, just south of the bank row
west   M6     ``ft_in_data`` and ``ft_in_ctrl``, matching the east edge
west   M4     ``fabric_rst_n`` and ``fabric_clk``, just south of the feedthrough bits
top    M9     ``VDD`` and ``VSS`` straps over the core (see Power)
=====  =====  ===========================================================================================

Clocks
======

Every clock enters on its own pin and is asynchronous to every other. The block synchronizes every crossing
itself, so the chip needs no relation between the clocks. In ``shift`` every clock runs at 200 MHz from its own
pin.

==============  ========================  ======================  =========  =======================================
Clock           Pin                       ``func`` period         ``shift``  Registers and active edges
==============  ========================  ======================  =========  =======================================
``core_clk``    south, middle             941.17 ps (1.0625 GHz)  5 ns       core logic, SRAMs and register port,
                                                                             rising edge
``rx_clk<n>``   north, middle of lane n   2 ns (500 MHz, DDR)     5 ns       lane n's capture flops on both edges,
                                                                             the lane FIFO's write side on the
                                                                             rising edge
``fabric_clk``  west, below the bank row  1.25 ns (800 MHz)       5 ns       both feedthrough stages, rising edge
==============  ========================  ======================  =========  =======================================

Each lane captures I and the frame bit on the rising edge of ``rx_clk<n>``, and Q and the frame bit on the
falling edge. The clock must arrive center-aligned with its data, each bit valid from 350 ps before to 350 ps after
every edge at the pins (*TRB interface*, section Lanes). Inside, each lane's 34 capture flops hang on one short
branch under the lane's pins, and each data bit's path from its pin is matched to that branch.

Both modes' constraints hold every pin of every clock tree to a slew of 60 ps at SS and at FF. ``make
clock-report`` measures it at every tree pin in each mode, with the insertion and skew figures below, and fails
where one is over.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - ``core_clk`` insertion over its 10,077 sinks, bank clock pins included, SS / FF (limit 350 ps)
     - 250.9 to 319.4 ps / 155.8 to 204.9 ps
     - release 1.4, recovery run 3
   * - ``core_clk`` skew, SS / FF (limit 80 ps)
     - 68.5 ps / 49.1 ps
     - release 1.4, recovery run 3
   * - mean clock arrival at the registers, SS / FF: ``core_clk``
     - 264.4 ps / 165.9 ps
     - release 1.4, recovery run 3
   * - mean clock arrival at the registers, SS / FF: ``rx_clk0`` to ``rx_clk3``
     - 93.6, 106.0, 123.5, 100.4 ps / 54.6, 61.0, 74.7, 58.7 ps
     - release 1.4, recovery run 3
   * - mean clock arrival at the registers, SS / FF: ``fabric_clk``
     - 279.6 ps / 179.7 ps
     - release 1.4, recovery run 3
   * - clock-tree pin slew, worst pin, SS / FF, in both modes (limit 60 ps)
     - 55.8 ps at ``u_core.u_regs.g_carrier[10].rate_value[6]$_DFF_P_/CLK`` / 45.2 ps at
       ``u_core.u_select.u_window_gate.u_icg/CLK``
     - release 1.4, recovery run 3
   * - clock-pin slew at the registers and banks, SS / FF / TT (limit 60 ps)
     - 55.8 ps / 41.7 ps at a register's ``CLK`` / 46.1 ps
     - release 1.4, recovery run 3

The lane skew reports give, for each lane, the insertion and spread of its capture flops and each data and frame
bit's pin-to-D delay less that insertion, against the specification's 120 ps, 20 ps and 40 ps. The clock report
measures the same figures on its own extraction, so its pin-to-D figures can differ slightly from those of the
reports, which time the hand-off parasitics. Its figures follow, with the sign-off port skew of each lane, the
largest distance of a port register's clock arrival from the lane clock's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 12 20 14 24

   * - Lane
     - Corner
     - Insertion (ps)
     - Spread (ps)
     - Pin-to-D less insertion (ps)
     - Port skew (ps, limit 100)
     - Run
   * - 0
     - SS
     - 75.0
     - 2.6
     - -8.2 to +15.2
     - 28.2
     - release 1.4, recovery run 3
   * - 1
     - SS
     - 84.0
     - 1.8
     - -14.1 to +18.5
     - 31.0
     - release 1.4, recovery run 3
   * - 2
     - SS
     - 75.0
     - 2.6
     - -12.1 to +31.4
     - 57.9
     - release 1.4, recovery run 3
   * - 3
     - SS
     - 75.6
     - 3.6
     - -4.9 to +20.5
     - 35.2
     - release 1.4, recovery run 3
   * - 0
     - FF
     - 40.8
     - 1.3
     - -4.4 to +5.2
     -
     - release 1.4, recovery run 3
   * - 1
     - FF
     - 45.0
     - 1.5
     - -7.4 to +8.6
     -
     - release 1.4, recovery run 3
   * - 2
     - FF
     - 40.8
     - 1.4
     - -6.6 to +14.4
     -
     - release 1.4, recovery run 3
   * - 3
     - FF
     - 41.4
     - 2.5
     - -3.4 to +8.9
     -
     - release 1.4, recovery run 3

Resets
======

Every reset is active low. ``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released inside the
block through a two-flop synchronizer in each domain that they clear. ``rx_rst_n<n>`` enters a two-flop synchronizer
on ``rx_clk<n>`` and one on ``core_clk``, which take both its edges at clock edges. Hold each reset for at least its
minimum length, with every clock that it clears running. The lengths are those of *TRB interface*, section Resets,
and the bench holds every reset at exactly these lengths in ``test=lane_reset``, ``test=core_reset``,
``test=all_resets`` and ``test=feedthrough``.

================  ==================================  ============  ===========
Reset             Clocks that it clears               ``func``      ``shift``
================  ==================================  ============  ===========
``core_rst_n``    ``core_clk`` and every ``rx_clk``   8 ns          20 ns
``rx_rst_n<n>``   ``rx_clk<n>`` and ``core_clk``      16 ns         80 ns
``fabric_rst_n``  ``fabric_clk``                      5 ns          20 ns
================  ==================================  ============  ===========

A lane reset can start while ``rx_clk<n>`` is stopped, but ``rx_clk<n>`` must then run for at least eight cycles
(16 ns) before the reset ends, so that the lane FIFO's last words are discarded.

The resets can be asserted and released in any order. The logic behind each one restarts two edges of its own
clock after the release. A requester on the register port that has seen ``reg_ack`` must lower ``reg_req`` before
``core_rst_n`` is released, so your reset controller must also allow for the requester's response time. During
``shift`` every reset is held inactive at its pin.

Port budgets
============

The timing of every port, and the budget that it leaves inside the block, is specified in *TRB interface*,
section Ports, with the drivers and loads that the budgets assume. The lane, stream, register and feedthrough
protocols are in the sections Lanes, Sample stream, Register port and Feedthrough of the same document. The
resolved constraints give each budget as a number for this layout.

Constraining the block at the top
=================================

Time the block in each mode with its timing model and constraints that match the block's own.

In ``func``, set case analysis 0 on the block's ``scan_en`` pin, as the resolved ``trb_func_<corner>.sdc`` does.
The block's sign-off holds it there, so every functional budget assumes it.

In ``shift``, set case analysis 1 on ``scan_en``, as the resolved ``trb_shift_<corner>.sdc`` does, run every clock
at 5 ns and give the scan ports the budget of ``constraints/trb_shift.sdc``. Each ``scan_in`` and ``scan_out`` has
at most 2 ns (40% of the period) outside the block, counted from its chain's clock. ``scan_in[0]`` to
``scan_in[3]`` count from the falling edge of their lane clock, because their chains start on falling-edge flops.
The resolved file gives each of these budgets as a number.

Both modes hold ``scan_en`` constant, so no path from it is timed inside the block. The block has no timed capture
mode, so change ``scan_en`` only while the clocks are stopped.

The timing models carry setup and hold arcs from ``scan_en`` to ``core_clk``, which hold only while the chains
shift. Hold the pin by case analysis in every mode, also where you time
the block on its model. With the case analysis in place, no path starts at ``scan_en`` at a top built on the model,
as in the layout. Without it in ``func``, the model makes your top report ``scan_en`` misses against ``core_clk``
and against the 940 ps bound into ``rx_clk0`` that the block does not have.

Keep the input delay that the resolved files give ``scan_en`` on ``core_clk`` as its budget. It is 40% of the
``core_clk`` period, 376.5 ps in ``func`` and 2 ns in ``shift``, counted from the block's mean ``core_clk`` arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``scan_en`` input delay, min to max
     - SS
     - FF
     - Run
   * - ``trb_func_<corner>.sdc``
     - 242.0 to 663.3 ps
     - 152.9 to 555.4 ps
     - release 1.4, recovery run 3
   * - ``trb_shift_<corner>.sdc``
     - 242.7 to 2,285.1 ps
     - 153.4 to 2,178.6 ps
     - release 1.4, recovery run 3

The timing model was written from the functional constraints with ``scan_en`` left free, so that it also carries
the scan ports' arcs, and without a driving cell on the ports. It leaves these out:

* power. The model has no leakage or internal power. Take the block's power from the Power section.
* the limits on slew and capacitance at the block's pins.
* the internal paths. Register-to-register paths inside the block, with the clock-domain crossings, are not in
  the model. Only the arcs at the ports are: setup and hold from each input to its first register,
  clock-to-output to each output, and each clock's insertion as a clock tree path arc. The internal paths include
  the banks, whose timing rests on a typical-only Liberty with a 10% derate, and they meet setup and hold on the
  layout in both modes.
* the block's own timing exceptions. The register port and the reset pins appear as setup arcs against
  ``core_clk`` and the lane clocks, but they are asynchronous. Constrain them at the top as the block's
  constraints do, with a bounded delay and no hold check, and keep the register port's bundled data stable from
  before ``reg_req`` rises until after it falls.
* the 5% OCV derate. The model keeps one delay for each clock-to-output and each input-to-output arc, the latest.
* the other corner. Each file holds one corner, written in a session with only that corner loaded, so time setup
  at SS with ``trb_ss.lib`` and hold at FF with ``trb_ff.lib``.

A top built on the model therefore reads each port's slack differently from the layout. ``make handoff`` times such
a top beside the layout in each mode and compares every port. The table gives the ``func`` figures as the model's
slack less the layout's, so a positive figure means that the model reads better than the block is. The model folds
the ``core_clk`` insertion into the arcs of the register port and the resets, which the block bounds with
``set_max_delay -ignore_clock_latency``, so their inputs read much better and ``reg_ack`` and ``reg_rdata`` much
worse. The figures for ``reg_wdata`` cover the bits that the block reads, because ``reg_wdata[31:18]`` have no path
on the layout.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 20

   * - Ports
     - Setup, SS (ps)
     - Setup, FF (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Run
   * - ``rx_data<n>``, ``rx_frame<n>``
     - +3.6 to +7.4
     - +0.7 to +3.9
     - +6.4 to +12.5
     - +4.5 to +7.5
     - release 1.4, recovery run 3
   * - ``m_axis_tready``
     - +34.7
     - +19.4
     - +21.9
     - +12.8
     - release 1.4, recovery run 3
   * - ``ft_in_data``, ``ft_in_ctrl``
     - +16.9 to +26.4
     - +8.2 to +12.7
     - +9.3 to +19.2
     - +7.9 to +11.3
     - release 1.4, recovery run 3
   * - ``scan_in``
     - +4.1 to +23.2
     - +3.3 to +13.2
     - +10.2 to +23.4
     - +5.1 to +13.2
     - release 1.4, recovery run 3
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tsymbol``
     - -9.4 to -7.5
     - -4.1 to -3.5
     - +28.8 to +32.3
     - +15.2 to +16.9
     - release 1.4, recovery run 3
   * - ``m_axis_tvalid``
     - -7.1
     - -3.8
     - +48.8
     - +24.6
     - release 1.4, recovery run 3
   * - ``ft_out_data``
     - -9.0 to -4.4
     - -4.0 to -2.4
     - +19.3 to +29.6
     - +10.7 to +15.6
     - release 1.4, recovery run 3
   * - ``ft_out_ctrl``
     - -6.7 to -5.4
     - -3.6 to -3.0
     - +65.1 to +82.0
     - +38.1 to +47.2
     - release 1.4, recovery run 3
   * - ``scan_out``
     - -10.9 to -4.2
     - -4.8 to -3.3
     - +20.5 to +35.3
     - +10.5 to +17.5
     - release 1.4, recovery run 3
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - +218.8 to +270.4
     - +133.7 to +165.3
     - no check
     - no check
     - release 1.4, recovery run 3
   * - ``core_rst_n``, ``fabric_rst_n``, ``rx_rst_n<n>``
     - +85.0 to +295.1
     - +52.5 to +189.2
     - no check
     - no check
     - release 1.4, recovery run 3
   * - ``reg_ack``, ``reg_rdata``
     - -309.2 to -269.9
     - -195.4 to -166.4
     - no check
     - no check
     - release 1.4, recovery run 3

Time hold at the outputs, the register port and the resets from ``trb.v`` and ``trb_<corner>.spef``. Use the model
for setup at the lane, stream and feedthrough ports only with these differences in mind. In ``shift`` the model
still times the feedthrough data, ``reg_rdata`` and some scan ports, which the layout leaves untimed while the
chains shift.

Scan
====

The block has 16 scan chains, chain n from ``scan_in[n]`` to ``scan_out[n]``, each on one clock. Every scan flop
is an ASAP7 ``SDFH`` or ``SDFL``, which has only a QN output, and the chain leaves every flop from QN. So the flop
k places from ``scan_in`` (counting from 1) holds the shifted bit inverted k - 1 times, and ``scan_out`` gives the
bit inverted once for each flop of the chain. A chain of even length delivers its pattern as it went in, and a
chain of odd length delivers it inverted. Every chain shifts a pattern through in as many clocks as it has flops.

Each lane chain starts with the lane's 17 falling-edge capture flops, then takes its 17 rising-edge capture flops
and the rest of the lane. Its ``scan_in`` is therefore captured on the falling edge of the lane clock. The 45 flops
with an asynchronous reset, the first stages of the data synchronizers and both stages of every reset
synchronizer, are on no chain. ``build/recovery/scan_chains.json`` lists every chain's cells in order from
``scan_in``, as traced on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 18 18 32

   * - Chain
     - Clock
     - Flops
     - Falling-edge flops at the start
     - Pattern at ``scan_out``
     - Run
   * - 0
     - ``rx_clk0``
     - 321
     - 17
     - inverted
     - release 1.4, recovery run 3
   * - 1
     - ``rx_clk1``
     - 321
     - 17
     - inverted
     - release 1.4, recovery run 3
   * - 2
     - ``rx_clk2``
     - 321
     - 17
     - inverted
     - release 1.4, recovery run 3
   * - 3
     - ``rx_clk3``
     - 321
     - 17
     - inverted
     - release 1.4, recovery run 3
   * - 4
     - ``fabric_clk``
     - 546
     - 0
     - as shifted in
     - release 1.4, recovery run 3
   * - 5
     - ``core_clk``
     - 912
     - 0
     - as shifted in
     - release 1.4, recovery run 3
   * - 6
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 7
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 8
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 9
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 10
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 11
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 12
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 13
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 14
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3
   * - 15
     - ``core_clk``
     - 913
     - 0
     - inverted
     - release 1.4, recovery run 3

``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate, so every gated clock
runs during shift. ``scripts/scan_shift.sh`` shifts a pattern through every chain of the final netlist with the
resets inactive and ``scan_en`` at 1, and passed on all 16 chains in the run above. The netlist's equivalence with
the RTL was proved with ``scan_en`` at 0.

Power
=====

The block is fed only through its M9 pins: nine ``VDD`` straps and ten ``VSS`` straps, each 1.6 um wide, running
north to south over the core (y from 2.151 to 116.109 um) on a 20 um pitch. ``VSS`` straps lie at x = 5.36 um
and every 20 um after it, ``VDD`` straps at x = 8.56 um and every 20 um after it. Connect your grid to these straps.
The abstract obstructs M1 to M9 over the whole outline apart from the pins, so your grid reaches the straps from
above, through V9.

Inside, the mesh continues on M8, then on M5 straps that also cross every bank and reach its M4 supply pins, down to
the M1 and M2 rails of the rows. Signals use M1 to M7 only.

The specification allows a static drop of 3% per rail, 18.9 mV at 0.63 V. Your grid's drop from the supplies to the
block's M9 pins adds to the block's own, so the two levels share that 3%. The sign-off IR check measured the block's
drop at SS from ideal supplies at its M9 pins, with the workload run's activity and each bank counted at 2.5 mW. The
rest of the 3% is left for the chip's grid up to the pins.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Figure
     - Block
     - Left for the chip
     - Run
   * - static drop, ``VDD``
     - 1.76% (11.1 mV), at a ``core_clk`` leaf buffer
     - 1.24% (7.8 mV)
     - release 1.4, recovery run 3
   * - static drop, ``VSS``
     - 1.95% (12.3 mV), at a ``core_clk`` leaf buffer
     - 1.05% (6.6 mV)
     - release 1.4, recovery run 3
   * - power at SS, ``test=workload``
     - 90.2 mW, of which 66.9 mW from the banks' Liberty and 1.3 mW leakage
     -
     - release 1.4, recovery run 3

The banks' power rests on their typical-only Liberty, so the power figure is an estimate.

Feedthrough
===========

The LDPC decoders' 256-bit bus and its 16 control bits cross the block from ``ft_in_data`` and ``ft_in_ctrl`` on
the west edge to ``ft_out_data`` and ``ft_out_ctrl`` on the east edge, each bit at one height on both edges over the
bank row. Inside, they pass exactly two ``fabric_clk`` register stages, so the outputs equal the inputs two rising
edges later. Stage 1 is a column of registers at the west end of the bank row, stage 2 a column at the east end,
each held in its fence. ``fabric_clk`` enters on the west edge and feeds both columns through one tree. Its budgets
are in *TRB interface*, section Ports, and its behaviour in reset in the section Feedthrough.

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 14 28

   * - Stage
     - Fence (x, y in um)
     - Registers
     - Mean clock arrival, SS / FF
     - Run
   * - 1, west
     - 2.16 to 14.31, 48.60 to 84.36
     - 272
     - 277.7 ps / 175.5 ps
     - release 1.4, recovery run 3
   * - 2, east
     - 174.90 to 187.06, 48.60 to 84.36
     - 272
     - 323.9 ps / 210.5 ps
     - release 1.4, recovery run 3

The clock report takes every ``fabric_clk`` register west of the die's middle as the west column, the two reset
synchronizer flops included.

Known limits of the views
=========================

* The kit has one set of extraction rules, so ``trb_ff.spef`` is a copy of ``trb_ss.spef``. Timing at FF uses the
  same wire resistance and capacitance as at SS, without the faster wires of a fast process, so the FF hold
  figures carry no allowance for them.
* The bank's only Liberty is typical, and both modes' constraints derate it by 10% at every corner. Every figure
  that rests on a bank path or on the banks' power is an estimate.
* The GDS holds the bank cell empty. DRC and LVS took the banks as black boxes with their LEF pins. The kit has no
  LVS deck, so LVS traced the metal and vias to the cells' pins and extracted no device.
* The timing models carry timing arcs only, as listed in Constraining the block at the top.
* The netlist's equivalence with the RTL was proved only with ``scan_en`` at 0. The scan path rests on the scan
  shift simulation, which runs in Verilator and has no unknown value.
