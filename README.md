# TRB: timing-recovery elastic sample buffer

The TRB is the timing-recovery elastic sample buffer of a 16-carrier satellite hub demodulator, on ASAP7 at
1.0625 GHz. It takes 16 interleaved carriers of complex 16-bit samples at 125 MS/s each from four
source-synchronous DDR lanes, keeps a 128-sample elastic ring per carrier in eight 128x64 two-port SRAM banks,
interpolates each carrier at its timing instant with a Farrow interpolator shared over a 16-slot wheel, steers
each carrier's NCO with a Gardner detector and a PI loop filter, and sends the result out on AXI4-Stream. A 272-bit
fabric bus passes through on its own clock, and an unclocked four-phase register port sets the per-carrier
controls. The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, and what a chip team
needs `doc/integration.rst`.

Release 1.2.1 is release 1.2 with a stronger testbench and a proof of the drop report's bound. Its RTL,
constraints, flow and layout are release 1.2's, which a `make signoff` from an empty build folder rebuilt with the
same figures. Release 1.2 is release 1.1 with its power and area recovered, and the same function. The recovery runs as stages
on release 1.1's routed database (`eco/recovery.mk`): cells with slack move to a higher threshold voltage, a
smaller size and, for XNOR2, XOR2, AOI and OAI gates, the kit's narrower drives below x1; hold buffers that the
extracted slack no longer needs come out, the scan chains are restitched by clock net and placement, and a few
cells move one flavour faster where the routed layout's setup needs it. Release 1.1 is release 1.0 with ECO 1, which reports every sample that a lane FIFO drops
in the overflow bits of the lane's four carriers. The ECO is made on release 1.0's routed database: its RTL, bench
and model changes are the patches in `eco/`, which `make` applies to a copy in `build/eco1/src`, and release 1.0's
sources, constraints and flow stay as they were.

![Layout by unit](runs/layout_recovery.png)

The picture shows the recovered layout with the cells coloured by unit and the wiring and supply mesh hidden: the bank
row of eight SRAMs across the middle with their channel registers, the feedthrough columns at its west and east
ends, the lane capture fences and FIFOs along the north edge with the ring writer below them, and the interpolator,
carrier state, loop and output queue south of the banks.

## Targets

The RTL of release 1.0 is frozen at commit 135164c, and ECO 1 changes it only through `eco/eco1_rtl.patch`. Each
figure below names the run that made it, and the runs are recorded in `runs/` (`runs/runs.rst` is the table).
Release 1.0's figures come from the hold-fixed pass, which the clean run of release 1.0 reproduced
(`runs/release.rst`). The ECO 1 figures come from the ECO run on release 1.0's database, files of commit 4e2a9ff,
judged by `signoff run signoff/trb_eco1.toml --record`: SIGNOFF PASS, 29 checks, with the own checks passing on
the ECO layout (`runs/eco1.rst`). The release 1.2 figures come from the recovery's fourth run, `make recovery` on the files of commit 35074cd
in the build folder of a clean checkout of commit 1c10219, and from `signoff run signoff/trb_recovery.toml` on
its layout (`runs/release12.rst`, `runs/recovery.rst`): SIGNOFF PASS, with `--release` too. The release 1.2.1
column's bench, mutant and coverage figures come from `signoff run --only lock,design,bench,coverage,mutants` on
each of the three configurations at commit 4303d68, the first draw and with `--seed 2` the second
(`runs/verification121.rst`). Its layout figures are release 1.2's, which `make signoff` in a clean checkout of commit
ed989a0, with an empty build folder, rebuilt with the same values (`runs/release12.rst`).

| target (the specification's) | release 1.0 | release 1.1 (ECO 1) | release 1.2 (recovery) | release 1.2.1 (verification) |
|---|---|---|---|---|
| bench: every run passes on the RTL | 12 of 12 | 12 of 12 on the patched RTL, the drop phase in the overflow run | 12 of 12, the same RTL and bench as release 1.1 | 12 of 12 on both RTLs, with the backlog, cover point and stopped-lane phases |
| throughput, `bench_carrier_msps_min` >= 62.5 MS/s | 63.094 MS/s | 63.094 MS/s | 63.094 MS/s | 63.094 MS/s |
| mutants (26 of 30, 14 of 20 in control) | 30 of 30, 17 of 20; second draw 28 of 30, 17 of 20 | 30 of 30, 17 of 20; second draw 28 of 30, 17 of 20 (probe) | 30 of 30, 17 of 20; the second draw was not run again | 30 of 30, 17 of 20; second draw 29 of 30, 17 of 20, in all three configurations |
| coverage of lines and branches >= 90% | 99.7%, 99.5% | 99.7%, 99.5% | 99.7%, 99.5% | 99.7%, 99.5% |
| about 48,000 placed cells | 52,550 logic cells (63,494 placed) | 52,791 logic cells (63,654 placed) | 52,791 logic cells (61,478 placed) | release 1.2's, rebuilt |
| die 1.6:1, utilization 54% at the start; goal `die_area_um2` <= 22,400 | 22,376.7 um2, 57.9% final | 22,376.7 um2, 58.1% final | 22,376.7 um2, 55.8% final | release 1.2's, rebuilt |
| ECO goals: added <= 220, removed 0, moved 0, resized <= 20, nets rerouted <= 800 | -- | 160, 0, 0, 0, 443 | -- | -- |
| recovery goals: added <= 800, removed <= 4,000, moved 0, resized <= 26,000, nets rerouted <= 32,000 | -- | -- | 132, 2,308, 0, 23,715, 27,948 | release 1.2's, rebuilt |
| recovery goal `power_mw` <= 91.5 | -- | -- | 91.01 mW | release 1.2's, rebuilt |
| recovery goal `cell_area_um2` <= 9,574 | 9,843.6 um2 | 9,869.7 um2 | 9,381.5 um2 | release 1.2's, rebuilt |
| setup at SS, both modes | func +18.2 ps, shift +107.2 ps, TNS 0 | func +17.9 ps, shift +107.2 ps, TNS 0 | func +19.8 ps, shift +79.7 ps, TNS 0 | release 1.2's, rebuilt |
| hold at SS, TT and FF, both modes | +14.4, +9.6, +2.1 ps, TNS 0 | +14.5, +8.8, +2.1 ps, TNS 0 | +28.8, +15.0, +5.1 ps, TNS 0 | release 1.2's, rebuilt |
| core_clk insertion <= 350 ps, skew <= 80 ps | 284.4, 39.7 ps at SS; 180.5, 31.6 ps at FF | the same | 284.6, 39.7 ps at SS; 179.3, 30.6 ps at FF | release 1.2's, rebuilt |
| lane capture insertion <= 120 ps, spread <= 20 ps, pin-to-D within 40 ps | at most 86.3, 3.0, 30.9 ps | at most 86.5, 3.0, 32.1 ps | at most 86.1, 3.0, 30.4 ps | release 1.2's, rebuilt |
| lane port skew (sign-off's port check, 100 ps) | at most 52.7 ps | at most 53.2 ps | at most 52.6 ps | release 1.2's, rebuilt |
| clock-pin slew <= 60 ps at TT | 34.9 ps | 34.9 ps | 34.6 ps | release 1.2's, rebuilt |
| every clock-tree pin <= 60 ps at SS and FF, both modes (the SDC's clock-path limit) | 56.6 ps at SS, 50.4 ps at FF | the same, over 15,238 pins | 56.4 ps at SS, 50.0 ps at FF, over 15,238 pins | release 1.2's, rebuilt |
| SLVT <= 25% of cells | 6.1% | 6.1% | 1.1% | release 1.2's, rebuilt |
| signal routing M1 to M7, power M8 and M9 | no wire above M7; 0 router violations, overflow 0 | the same | the same | release 1.2's, rebuilt |
| DRC, LVS | 0 markers, passes | 0 markers, passes | 0 markers, passes | release 1.2's, rebuilt |
| static IR drop <= 3% per rail | at most 1.80% | at most 1.80% | at most 1.77% | release 1.2's, rebuilt |
| power | 93.4 mW | 93.5 mW | 91.0 mW | release 1.2's, rebuilt |
| scan: every chain shifts on the final netlist | 16 of 16 | 16 of 16, lane chains 319 flops | 16 of 16, restitched | release 1.2's, rebuilt |
| no control output unknown after reset (four-state) | passes | passes on the patched RTL | passes on the patched RTL | release 1.2's, rebuilt |
| hand-off views written and read back | 13 views, lane skew reports pass at SS and FF | the same, from the ECO layout | the same, from the recovered layout | release 1.2's, rebuilt |
| drop report readable within 200 `core_clk` cycles (interface, Lane FIFO drops) | -- (drops are silent) | probe: at most 16 cycles over 91 drops | the same RTL | proved by `make formal` under a head wait of 18 cycles; probe at most 16 cycles over 120 drops, 52 after a lane restart |

The bank views are typical only, so paths through the banks and the banks' power are estimates.

## Closed and open

Release 1.2.1 closes two gaps in the lane FIFO's verification and rebuilds release 1.2 from an empty build folder.
The registers run now holds five or more words in every lane FIFO while every carrier reads every sample, which
catches mutant 17 of the second draw (an entry written again while unread). The enable run has a cover point, seen
from the ports, for the state that mutant 28 of the first draw needs, and fails without it. The patched overflow run
drops a sample that no later sample follows and stops the lane clock, and *TRB interface*, Lane FIFO drops, now
states the bound after a restart and what a lane reset that starts in the stop does. `make formal` proves the drop
report's 200-cycle bound under the assumptions in `doc/plan.rst`, Report latency. The RTL, constraints, flow and
layout are release 1.2's.

Release 1.2 recovered 2.45 mW of power and 488 um2 of cell area from release 1.1's routed layout, with the same
function, ports, pins, outline, placement of every kept cell and clock tree (`[frozen]` in
`signoff/trb_recovery.toml`), and meets both goals: `power_mw` 91.01 mW against 91.5, and `cell_area_um2` 9,381.5
um2 against 9,574. It moved 3,188 SLVT and 4,897 LVT logic cells and 10,742 registers to a higher threshold
voltage, sized 1,560 cells down, narrowed 7,703 XNOR2, XOR2, AOI and OAI gates to the kit's xp5 drives, took out
2,308 hold buffers and scan-path buffers, restitched the scan chains by clock net and placement, and moved 28 cells
one flavour faster for setup on the routed layout. The first three attempts, without the narrow drives, missed
both goals (best 91.81 mW and 9,673.3 um2); `runs/recovery.rst` gives the measurement, the trials, the fourth run
and the before-and-after table.

The fourth run reran every recovery stage from the size stage on, in the build folder of the clean checkout that
`make signoff` filled at commit 1c10219, whose release 1.0 and ECO 1 stage inputs have the same digests. On it,
`signoff run signoff/trb_recovery.toml --record` gave SIGNOFF PASS, 29 passed, and at commit 817b662
`signoff run signoff/trb_recovery.toml --release` gave SIGNOFF PASS, 30 passed, with nothing open. The own checks
passed on the recovered layout, and `signoff/trb.toml` and `signoff/trb_eco1.toml` gave SIGNOFF PASS again on the
same build (`runs/release12.rst`). `make signoff` in a clean checkout of commit ed989a0 with an empty build folder
then rebuilt all three layouts byte for byte, with SIGNOFF PASS for all three configurations, the own checks passing
and every sign-off figure equal to the records (280 minutes at 8 threads, on a shared machine). At release 1.2.1's
commit 851887a, `make signoff` in that build folder reused every flow stage and gave SIGNOFF PASS for all three
configurations with the new bench, and `signoff run signoff/trb_recovery.toml --release` passed.

ECO 1 closed the first known weakness of release 1.0: a sample dropped at a full lane FIFO now sets the overflow bits
of the lane's four carriers, readable within 200 `core_clk` cycles while the lane keeps sending (`doc/interface.rst`,
Lane FIFO drops). The report rides in band on the next accepted sample, so no synchronizer was added. The ECO kept
release 1.0's ports, pins, outline, placement and clock tree (`[frozen]`), added 160 cells and removed none.
`runs/eco1.rst` records it, the trials that led to it and what stayed unchecked.

Release 1.1 is commit 0da32bf. In a clean checkout with an empty build folder, `make signoff` at that commit ended
in SIGNOFF PASS for both `signoff/trb.toml` and `signoff/trb_eco1.toml`, with the own checks passing on both layouts
and the hand-off views written from the ECO layout. Release 1.0 and the ECO stages up to global route had been built
there from commits whose build inputs have the same digests, and the run reused them (`runs/release11.rst`). All
119 and 124 sign-off figures equal the working build's. `signoff run signoff/trb_eco1.toml --release` passed.

Release 1.0 is commit 4803a39. A `make signoff` from a clean checkout of it (75.5 minutes at 8 threads) ended in
SIGNOFF PASS with the own checks passing (`runs/release.rst`).

## Known weaknesses

- Release 1.2's recovery checks each change on release 1.1's extracted wires and judges setup again only after
  routing, where 28 cells had to move one flavour faster: 27,948 nets were routed again, and some came out longer
  than before. The chains stage does not weigh a flop's setup slack when it picks the next flop.
- Release 1.2 uses the kit's drives below x1 in 7,703 gates, which the flow bars at placement to ease congestion.
  They routed clean in place, but a later full placement and route of this netlist would need them allowed.
- Release 1.2's scan chains have a new order. A pattern set written for release 1.1's order shifts wrong bits into
  it; no ATPG pattern set was rebuilt, and the chains were simulated for shift only.

- A lane FIFO can still fill and drop samples with two or more of a lane's carriers below `RATE` 0x1E1E2, or while
  `core_clk` is stopped. Since ECO 1 every drop is reported, but the samples are lost. A drop that no later sample
  follows, with the lane clock stopped and no lane reset, is not reported until the lane sends again, and a FIFO
  that was full at the stop can drop the first samples after the restart.
- The drop report's 200-cycle bound is proved with the writer's word queue, head position and move grants cut, and
  with the writer assumed to leave a valid FIFO head for at most 18 cycles. That figure comes from a count in the
  plan, not a proof, and the chain proves 200 only up to a head wait of 19. The proof asserts each reset once, at
  its start.
- Two carriers of a lane at `RATE` 0 alone drop a sample only now and then, so the bench's drop phase also stops
  `core_clk` for 40 ns to make the drops certain.
- Three control mutants of the first draw survive (92, 98 and 109), and four of the second (18, 94, 97 and 108, by
  place in `doc/plan.rst`), in all three configurations. None changes what the ports show inside the operating
  range.
- The registers run's FIFO backlog stays one word below a drop: the write side's late copy of the read pointer saw
  seven entries in use. It covers every entry only because the entries are used in turn, which the interface does
  not state.
- The enable run's cover point for a CTRL write applied over a due, late silent move compares trials with each
  other, and assumes that a sample's way from the lane to the writer depends only on when it was sent. It hit 9 of
  154 trials that showed their window, all at edge 15.
- In the patched overflow run, carriers 2 and 6 stay on the drop phase's looser check to the end of the run.
- The resets pass at their minimum lengths and also far below them in RTL simulation, so the bench shows no margin
  below the minimum; the margin rests on the reset derivation in the specification.
- The scan shift simulation runs in Verilator, which has no unknown value: a floating net reads 0 and can show
  only as a wrong pattern.
- The kit has one set of extraction rules, so the SS and FF parasitics are the same, and the hand-off SPEF for FF is
  a copy of SS. The hand-off Liberty models carry timing arcs only, and a top built on them reads some port slacks
  differently from the layout (`doc/integration.rst`).

## Using it

You need the installed tools: `signoff` (the sign-off command, which judges every result), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, SBY with Yosys-ABC,
KLayout's Python module (`$PYTHON_EXE`) and Python 3 with NumPy. Nothing is fetched from a registry.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on `signoff/trb.toml` and then on `signoff/trb_eco1.toml`, beside the flow through placement, the placement gate, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | the 12 bench runs through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make formal` | the lane FIFO clear proof and the drop report's bound proof on the patched copy (about 23 minutes at two threads) |
| `make synth floorplan pdn scan place` | the flow stages, each writing `build/flow/N_stage.odb` |
| `make stitch cts groute route finish` | scan chains, clock trees, routing, fill and GDS |
| `make picture`, `make eco1-picture` | the layout picture by unit, `runs/layout.png` of release 1.0 and `runs/layout_eco1.png` of the ECO layout |
| `make clock-report` | core_clk insertion and skew, the lanes' capture skew and the slew at every clock-tree pin against the SDC's limit, on the final layout at SS and FF, in both modes |
| `make handoff` | the hand-off views in `build/flow/handoff`: GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, each mode's SDC per corner with its port budgets resolved, and the lane skew reports at SS and FF, each read back |
| `make eco1` | ECO 1 on release 1.0's layout: patched copy, synthesis, cone copy, legalization and repair of the new cells, incremental routing, fill and GDS in `build/eco1` |
| `make eco1-bench`, `make eco1-function` | the bench, or the bench with mutants and coverage, of `signoff/trb_eco1.toml` on the patched copy |
| `make eco1-own-checks` | the project's own checks on the ECO layout |
| `make eco1-handoff` | the hand-off views of the ECO layout in `build/eco1/handoff`, as release 1.1 handed them off |
| `make recovery` | the power and area recovery on the ECO layout: slack tables, threshold voltage and size, hold buffers and scan chain restitch, legalization and global route, detailed route, hold repair on the extracted layout and its routing, fill and GDS in `build/recovery` |
| `make recovery-measure` | power by group, hold buffers by path class and the cells with room, on release 1.1's layout (`RECOVERY_MEASURED=start`, needs the ECO configuration's sign-off run for its activity) or the recovered one (`final`, needs the recovery's) |
| `make recovery-own-checks` | the project's own checks on the recovered layout, and the hand-off views in `build/recovery/handoff` |
| `make recovery-picture` | the layout picture by unit of the recovered layout, `runs/layout_recovery.png` |
| `eco/tests/drop_latency_probe.sh` | the drop report's latency over the patched overflow run, against the 200-cycle bound |
| `eco/tests/release_rtl_drop.sh` | the patched overflow run on release 1.0's RTL, which must fail as a silent drop |
| `make signoff` | everything from a clean checkout: release 1.0 to GDS, then ECO 1 on it and the recovery on that, `signoff run` on `signoff/trb.toml`, `signoff/trb_eco1.toml` and `signoff/trb_recovery.toml`, the project's own checks on all three layouts (placement gate with utilization and SLVT share, clock report, four-state simulation, scan shift simulation) and the hand-off views of the recovered layout |
| `scripts/xsim.sh` | four-state Icarus simulation after reset |
| `scripts/scan_shift.sh NETLIST CHAINS` | shifts a pattern through every scan chain |

Make `build/` a link to a folder outside the checkout if you want builds to survive a new checkout.

Run records and the table of runs are in `runs/`. `signoff/pending` is empty: the fourth run met the two recovery goals
that three attempts had left there.
Each flow stage records a digest of the files it reads in `build/flow/stamps`, so a kept build folder reruns only the
stages whose inputs changed.
