===========================
Power and area recovery
===========================

The recovery takes power and area back from release 1.1's routed layout (``build/eco1/6_final.odb``, commit
0da32bf) without changing its function, and gives release 1.2. ``runs/recovery_measure.rst`` records the
measurement that it starts from, and the plan's recovery section gives the means. Every stage ran at 8 threads on
this machine. The whole run below is the recovery part of ``make signoff`` in a clean checkout of commit 1c10219,
with an empty build folder and an empty home (``runs/release12.rst``), judged by ``signoff run
signoff/trb_recovery.toml``. The first whole run, in the trials, was ``make recovery`` in the working build on the
files of commit 0635a1a.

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
   * - First whole run, the lane capture paths sized with the rest
     - Sign-off passed every check but the two goals and the record, with setup +5.9 ps and hold +5.1 ps. The
       own clock report failed: the 68 rx input buffers and the capture flops had moved to RVT, and the
       pin-to-D delay at SS reached 54.4 to 55.7 ps on lanes 1 to 3, beyond the 40 ps window.
     - no, the hold stage puts the 305 cells of those paths back to release 1.1's masters

The whole run
=============

Stage by stage, from the stage logs:

- size: 1,654 clock network cells held; 60,841 cells with 30 ps of setup slack at every corner in both modes;
  3,188 of 3,809 SLVT cells to LVT, 10,742 of 11,812 registers and 4,897 of 7,081 LVT logic cells to RVT, 1,032
  and then 528 cells one size down; 17,151 cells changed, cell area 9,831.9 um2.
- chains: 198 hold buffers off the paths into the banks and from the ports, 1,510 chains kept all theirs; 2,110
  buffers of the old scan paths out (2,109 hold buffers and one repeater); hops between clock nets from 7,905 to
  4,070; chain wire between flops from 19,052 to 21,766 um.
- place: 11,698 nets unrouted and routed again globally with no overflow; 7 repeaters on scan hops above 250 ps
  of slew; 19 hold buffers in front of 13 scan inputs below 10 ps. Setup at SS met, and FF hold read -17.8 ps on
  bank write data pins by the global route's estimate.
- detailed route: no violation, no antenna violation.
- hold repair: the 305 cells from the ``rx_data`` and ``rx_frame`` pins to the capture flops went back to release
  1.1's masters. The extraction of the routed layout then read FF hold at -9.9 ps (TNS -48.3 ps), on restitched
  scan inputs and on feedthrough inputs behind removed hold buffers; 103 hold buffers in front of 96 inputs below
  5 ps. Cell area 9,673.3 um2, 61,475 cells.
- second detailed route: no violation, no antenna violation; 83,431 fill cells put back.
- finish: every chain traced against the chain file; the flow's extraction reads no setup or hold miss.

Sign-off
--------

In the clean checkout, ``signoff run signoff/trb_recovery.toml`` passed 27 checks; ``goals`` was open on
``power_mw`` (91.805 mW, at most 91.5) and ``cell_area_um2`` (9,673.3 um2, at most 9,574), which stand in
``signoff/pending`` as the plan allows after three attempts, and ``record`` failed, since ``runs/signoff.csv`` had
no row for the configuration yet. ``signoff run signoff/trb_recovery.toml --record`` on the same build, from the
project's folder, where the lock is compared, wrote the rows::

    OPEN  goals        7 of 9 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_carrier_msps_min=63.094 synth_cells=59295 die_area_um2=22377 core_area_um2=21067
      cell_area_um2=9673.3 wire_length_um=5.0493e+05 power_mw=91.805 period_ns=0.94117 setup_slack_ns=0.005872
      hold_slack_ns=0.005071 timed_endpoints=51972 exceptions=22 excepted_endpoints=4984 max_delays_ns=0.94
    SIGNOFF OPEN trb_recovery (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
      levels, faults, record

The frozen check found 0 changes in ports, pins, pin order, outline, placement (less the changed cells that the
rule names) and clock tree. Static IR drop read 1.78% on VDD and 1.49% on VSS, DRC 0 judged markers, LVS 0 opens and
0 shorts over 62,400 nets. The recovery goals on the stages' own counts passed: 129 cells added (at most 800),
2,308 removed (4,000), 0 moved (0), 16,845 resized (21,000), 14,351 nets rerouted (20,000).

``make recovery-own-checks`` passed on the recovered layout: the placement gate (check_placement clean, 667 of
60,877 cells SLVT, 1.1%), the clock report in both modes, the four-state simulation of the patched RTL, the
hand-off views, and

``scripts/scan_shift.sh``, which shifted every one of the 16 restitched chains of the recovered netlist: SCAN
PASS.

Release 1.1 against the recovered layout
----------------------------------------

Release 1.1's power, area and cell figures are its sign-off run's, and its groups ``make recovery-measure
RECOVERY_MEASURED=start``. The recovered layout's are the clean checkout's sign-off run's, and its groups ``make
recovery-measure RECOVERY_MEASURED=final`` on that run's activity, in the clean checkout. The group table sums to
93.33 and 91.68 mW, against sign-off's 93.46 and 91.81 mW, because sign-off extracts with its own rules. The clock
figures come from ``make clock-report`` and ``make recovery-clock-report`` on the two layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Recovered
   * - power in sign-off
     - 93.46 mW
     - 91.81 mW
   * - banks (Liberty and stated)
     - 66.82 mW
     - 66.82 mW
   * - clock tree buffers and gates
     - 6.88 mW
     - 6.86 mW
   * - register clock pins
     - 4.67 mW
     - 4.42 mW
   * - registers
     - 4.39 mW
     - 3.87 mW
   * - combinational logic
     - 6.64 mW
     - 6.05 mW
   * - hold buffers
     - 0.44 mW
     - 0.34 mW
   * - repair buffers
     - 3.48 mW
     - 3.32 mW
   * - leakage at SS
     - 1.79 mW
     - 1.32 mW
   * - cell area
     - 9,869.7 um2
     - 9,673.3 um2
   * - placed cells, logic cells
     - 63,654, 52,791
     - 61,475, 52,791
   * - hold buffers
     - 4,660
     - 2,475, of which 122 are the recovery's own
   * - cells by flavour, SLVT, LVT, RVT
     - 6.1%, 28.9%, 65.1%
     - 1.1%, 10.2%, 88.8%
   * - setup WNS func at SS, TT, FF
     - +17.9, +183.5, +250.8 ps
     - +5.9, +172.8, +250.5 ps
   * - setup WNS shift at SS, TT, FF
     - +107.2, +202.7, +233.6 ps
     - +62.8, +200.4, +231.6 ps
   * - hold WNS at SS, TT, FF, both modes
     - +14.5, +8.8, +2.1 ps
     - +28.5, +14.8, +5.1 ps
   * - core_clk insertion and skew at SS; at FF
     - 284.4, 39.7 ps; 180.5, 31.6 ps
     - 286.3, 39.3 ps; 180.6, 30.4 ps
   * - lane capture insertion, spread and pin-to-D at SS, worst lane
     - 86.5 ps, 3.0 ps, -15.8 to +32.1 ps
     - 85.5 ps, 3.0 ps, -15.9 to +32.7 ps
   * - lane port skew (sign-off)
     - 53.2 ps
     - 55.2 ps
   * - clock-tree pin slew at SS, FF (15,238 pins)
     - 56.6, 50.4 ps
     - 56.0, 49.8 ps
   * - IR drop
     - 1.80%
     - 1.78%
   * - DRC, LVS
     - 0, pass
     - 0, pass

The worst setup path moved. In release 1.1 it was a bank write gate enable at +17.9 ps, whose cells the recovery
left alone. In the recovered layout it runs from the wheel's ``issue_hold[14]`` to the writer's ``move_m[11]``, at
+5.9 ps at SS. Its cells had 30 ps or more, and sizing left it at 25 ps or more with release 1.1's wires. The
restitched chain then hung a farther scan input on ``issue_hold[14]``'s output, whose slew rose to 99 ps for two
loads. The chains stage does not weigh a flop's setup slack when it picks the next flop, so a hop can slow a
tight launch.

What failed or went unchecked
=============================

- ``power_mw`` and ``cell_area_um2`` miss their goals and stand in ``signoff/pending`` with their figures and
  causes. Most of the logic's power lies in the clock network, 11.3 mW of 24.9 mW after the recovery, and the
  tree's buffers and gates were held. The repair buffers stay for slew.
- Setup at SS fell to +5.9 ps on a path that the restitch slowed (above). It meets the target, with less margin
  than release 1.1.
- The hold repair stage fixed inputs to 5 ps in the flow's extraction; sign-off then read +5.1 ps at FF.
- The lane capture paths keep release 1.1's masters, so what the recovery saves there is nothing; the first whole
  run showed that RVT on those 305 cells stretched the pin-to-D delay at SS to 55.7 ps.
- ``signoff run signoff/trb_recovery.toml --release`` was not run: with the two goals open it cannot pass, since
  the release bars allow nothing open.
- The second mutant draw was not run again on the recovered layout's configuration; the RTL and bench are release
  1.1's.
- The attempts other than the whole run were judged at the chains stage or at global route, by the placement
  estimate of power or by the cell area there, and not signed off.
- The restitched chains were simulated for shift only. No ATPG pattern set was rebuilt for the new order.
