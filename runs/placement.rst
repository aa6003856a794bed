Placement at the real clock
===========================

The first full-size placement ran from a clean ``build/flow`` with ``make synth floorplan pdn scan place``
(8 threads). Synthesis took 106 s, the floorplan 9 s, the grid 53 s, the scan swap 7 s and placement 499 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (taps and fill aside)
     - 57,276
   * - cell area
     - 8,931 um2, banks 2,247 um2
   * - die, core
     - 189.216 x 118.260 um, 184.896 x 113.940 um
   * - utilization
     - 53.1% (53.7% at the floorplan, before synthesis buffers were removed)
   * - threshold mix
     - LVT 27.5%, RVT 64.3%, SLVT 8.2%
   * - WNS, TNS (func, SS, ideal clocks)
     - -100.4 ps, -480.2 ps
   * - trial global route
     - no overflow; M2 50%, M3 41%, M4 37%, M6 32%

The worst paths, from the stage's own report::

    u_core.u_queue.read_ptr[1] -> u_core.u_queue.skid_first[2]                -100.4 ps
    u_core.u_loop...second_one_e6[1] -> g_parabolic.u_second.carry_q[7]       -85 to -36 ps
    u_core.u_writer.words[13] -> u_core.u_writer.need_move[13]                 -21 ps

The queue's read pointer drives the 32-entry read mux, about 250 loads, before the skid buffer's first entry.
The Farrow path is a carry chain of the second order-2 multiply-add. Lanes (+224 ps), feedthrough (+162 ps),
resets and the register port meet.

Two earlier runs decided the placement stage's shape. The placer's repair chained ``scan_en``'s 11,891 loads in
series (1.9 to 3.5 ns of delay, WNS -496 ps on ``scan_en`` paths), so the stage now takes ``scan_en`` out of the
placement timing and builds its own tree of one root, 16 trunks and 285 leaves of at most 64 loads (latest arrival
710 ps, +135 ps). Without fences the second feedthrough stage spread across the die, so both feedthrough columns
and each lane's capture flops are fenced.

The placed WNS misses the target of -47 ps. The fix is in the RTL (a registered queue head, a longer order-2
multiply-add stage, a shorter move check in the writer) and was not finished in this run; the figure stands as
the result of this run.
