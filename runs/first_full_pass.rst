First full pass to GDS
======================

The first placement of the order-2 RTL (``runs/`` table, first full pass row) was taken through scan stitching,
clock trees, timing repair, global and detailed routing, fill and GDS with ``flow/backend.mk``, then judged by
``signoff run signoff/trb.toml --only layout,timing,decks``. The function and logic groups (gate-level
simulation, equivalence, structure, crossings) were not run on this layout, and the power and drop checks errored.
Detailed routing took 1,493 s on 8 threads and ended with no violation and no antenna violation.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - func
     - shift
   * - setup slack at SS
     - -132.7 ps, 583 of 25,191 endpoints, -21.1 ns in all
     - -81.5 ps
   * - setup slack at TT, FF
     - +96.3 ps, +177.4 ps
     - +162.6 ps, +216.3 ps
   * - hold slack at SS, TT, FF
     - -36.1, -32.7, -30.0 ps (7 endpoints, all from ``scan_in``)
     - the same
   * - core_clk latency at SS, FF
     - 282 ps, 174 ps
     -
   * - clock skew (all clocks), clock-pin slew at TT
     - 230 ps, 75.4 ps against 60 ps (4 pins)
     -
   * - lane port skew at SS (limit 100 ps)
     - 99, 92, 103, 154 ps
     -
   * - placed cells, utilization
     - 63,240, 57.7%
     -
   * - router violations, DRC markers
     - 0, 115 (M6.W.2)
     -
   * - LVS
     - passes
     -

The worst setup path is the issue's carrier number selecting the captured rate and gains::

    u_core.u_wheel.issue_carrier[0]$_SDFF_PN0_/QN (SDFHx4)          0.3547
    _055513_/Y (INVx6)                        fanout 13             0.3777
    place5322/Y (BUFx5)                       fanout 61             0.5484
    place5321/Y (BUFx5)                       fanout 48             0.6902
    wire10429/Y (BUFx16f)                     fanout 45             0.7816
    ...
    u_core.u_loop.ki_q[12]$_DFF_P_/D                                1.3010
    data required time                                              1.1683   slack -0.1327

The carrier number drives the 16-way selects of RATE, KP and KI, about 200 select loads, through a chain of six
buffers. The fix is in the RTL: a one-hot carrier select registered in the wheel, or per-field copies of the
issue register. The hold misses are the scan inputs into the output queue's scan flops, which the repair did not
reach. Lanes 2 and 3 miss the port skew because their capture flops hang on a branch whose falling-edge flops are
40 ps early. The 115 DRC markers lie on the grid's stacked vias through M6. The power check stopped because the
scan output buffers' names, which hold brackets, are not found in the extracted parasitics. Each miss stands in
``signoff/pending`` with its figure.
