===========================
Power and area recovery
===========================

The recovery takes power and area back from release 1.1's routed layout (``build/eco1/6_final.odb``, commit
0da32bf) without changing its function, and gives release 1.2. ``runs/recovery_measure.rst`` records the
measurement that it starts from, and the plan's recovery section gives the means. Every stage ran at 8 threads on
this machine. The whole run below is ``make recovery`` on the files of commit @RUN_COMMIT@, judged by ``signoff run
signoff/trb_recovery.toml``.

Trials
======

Each trial was judged on the stage database that it changes, at SS on release 1.1's activity for power, before the
whole run. "Placement estimate" is power with the placement's wire estimate, which read 25.87 mW for release
1.1's logic against 26.55 mW in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Trial
     - What it showed
     - Adopted
   * - Every candidate one flavour up at once, slack ignored
     - 0.56 mW from SLVT logic to LVT, 0.14 mW from LVT logic to RVT, 0.09 mW from LVT repair buffers and
       0.87 mW from the LVT registers to RVT, 1.66 mW in all. This bounds what threshold voltage can give.
     - bound only
   * - Size stage, one cell at a time with incremental timing
     - 3,618 of 3,809 SLVT cells moved in 172 s, so the stage would have taken about 40 minutes.
     - no, batches
   * - Size stage in batches, any smaller drive
     - 23,531 cells changed, but 4,002 XNOR2x2 went to XNOR2x1, which is wider in this kit: cell area rose to
       9,896.6 um2.
     - no, a smaller cell must be narrower
   * - Size stage, narrower cells only
     - 19,224 cells changed and 9,822.4 um2, but 222 BUFx12 and 95 BUFx16f of the clock tree were among them:
       the timer's clock property on a pin missed them.
     - no, the clock network is traced from the ports
   * - Size stage with the tree held and two steps down
     - 19,028 cells changed, 9,817.0 um2, logic 24.91 mW with the extracted wires. At global route, a BUFx2
       driving 45 loads had a slew of 312 ps and an INVx1 driving 17 loads 365 ps.
     - no, each output slew is bounded
   * - Slew bound of 100 ps
     - 9,881 of 11,812 registers moved to RVT.
     - no
   * - Slew bound of 150 ps, or 5% or 10% above the cell's own
     - 10,742 registers, 3,188 SLVT and 4,897 LVT logic cells moved, 1,560 sized down; 17,151 cells changed,
       9,831.9 um2, logic 25.02 mW with the extracted wires. The two tolerances gave the same cells.
     - yes, 150 ps or 10%
   * - Slew bound of 200 ps
     - 11,321 registers, 3,234 SLVT and 5,349 LVT logic cells, 1,849 sized down, 9,827.5 um2. After the chains
       stage, 24.18 mW by the placement estimate, 0.09 mW below the adopted setting at the same stage.
     - no, for less than 0.1 mW the loads see slews a third higher
   * - Margins of 25 ps to touch and 20 ps to keep, and a second try of undone changes
     - Within 1% of the same counts.
     - no
   * - Chains visited one clock net whole at a time
     - The chains' wire between flops nearly doubled on the longest slab.
     - no
   * - Nearest flop with a clock net change counted as 3 um farther
     - Hops between clock nets from 7,905 to 3,359, chain wire from 19,052 to 24,335 um.
     - no
   * - The same at 2 um
     - Hops from 7,905 to 4,070, wire from 19,052 to 21,766 um.
     - yes
   * - Repair buffers removed, then slew repair on the joined nets
     - The flow's removal command, given a list, took out 9,355 buffers, the clock tree's included; the stage
       removes buffers itself since. Slew repair restricted to the joined nets failed three ways: nets whose
       names hold brackets kept stale routes, held loads could not be buffered, and upsized drivers overlapped
       their held neighbours.
     - no
   * - Repair buffers removed, each put back where its joined net falls short
     - 1,096 removed with 50 ps of setup slack and 25 ps of hold slack; at global route 1,031 had to come back for
       a slew above 120 ps or less than 25 ps of setup slack at the driver. Setup at SS read -26.3 ps after that,
       and cell area 9,641.4 um2.
     - no, repair buffers stay
   * - Scan repeaters above 150 ps of slew
     - 444 repeaters went onto restitched hops, most on flops whose own functional net was already that slow.
     - no, 250 ps
   * - Hold buffers removed down to 8 ps on every path
     - At global route, FF hold read -17.8 ps on bank write data pins.
     - no, 15 ps into the banks

@RESULTS@
