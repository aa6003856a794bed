Trial synthesis and the Farrow order
====================================

The full RTL was synthesized through ORFS at SS with LVT first (``flow/config.mk``), once with each
``FARROW_ORDER``. Counts are Yosys's, before placement, with the eight banks as black boxes and
synthesis buffers included.

.. list-table::
   :header-rows: 1

   * - FARROW_ORDER
     - cells
     - cell area (um2)
     - command
   * - 3 (cubic)
     - 64,391
     - 11,010
     - ``make -f $FLOW_HOME/Makefile ... VERILOG_TOP_PARAMS="FARROW_ORDER 3" synth``
   * - 2 (piecewise parabolic)
     - 60,042
     - 10,421
     - ``make synth`` (the default)

Both are above the planned 48,000 placed cells, so the piecewise-parabolic interpolator was chosen
because it comes nearer. It keeps the throughput and the pipeline latency, since the order-2
Farrow pads its spare stage. Placement removes the 6,245 synthesis buffers, and the placed design
at order 2 has 57,276 cells without taps and fill (see the placement record in this folder).

Most of the excess over the plan comes from the timing loop, whose per-carrier state, hand-split
multipliers and pipeline registers take about 31,600 cells at order 2 (34,800 at order 3) in a
synthesis of the unit alone, and from 11,697 flops in all. The limits allow up to 1.5 times the
planned size in the synthesized netlist, so the size check has room. The die was sized from this
synthesis with every flop counted at the scan flop's area (9,072 um2 of cells and 2,247 um2 of
banks at 54%).
