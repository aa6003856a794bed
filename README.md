# TRB: timing-recovery elastic sample buffer

The TRB is the timing-recovery elastic sample buffer of a 16-carrier satellite hub demodulator, on ASAP7 at
1.0625 GHz. It takes 16 interleaved carriers of complex 16-bit samples at 125 MS/s each from four
source-synchronous DDR lanes, keeps a 128-sample elastic ring per carrier in eight 128x64 two-port SRAM banks,
interpolates each carrier at its timing instant with a Farrow interpolator shared over a 16-slot wheel, steers
each carrier's NCO with a Gardner detector and a PI loop filter, and sends the result out on AXI4-Stream. A 272-bit
fabric bus passes through on its own clock, and an unclocked four-phase register port sets the per-carrier
controls. The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, and what a chip team
needs `doc/integration.rst`.

Release 1.3 is a new run of the flow from RTL that now holds ECO 1's lane FIFO drop report. It mends two faults of
release 1.2.1 that zero-delay simulation did not show. `reg_ack` now rises two `core_clk` edges after `reg_rdata`
is loaded, so the data settles at the pins first. A lane reset now reaches the lane clock and `core_clk` only
through two-flop synchronizers on both of its edges, and the lane FIFO discards its words instead of clearing its
pointers. The feedthrough's data and control stages stop and restart from one synchronizer of `fabric_rst_n`.
Release 1.2's power and area recovery was made on release 1.1's layout and is not part of this run.

![Layout by unit](runs/layout.png)

The picture shows the release 1.3 layout with the cells coloured by unit and the wiring and supply mesh hidden: the
bank row of eight SRAMs across the middle with their channel registers, the feedthrough columns at its west and
east ends, the lane capture fences and FIFOs along the north edge with the ring writer below them, and the
interpolator, carrier state, loop and output queue south of the banks.

## Targets

Each figure names the run that made it, and the runs are recorded in `runs/` (`runs/runs.rst` is the table,
`runs/release13.rst` the record of release 1.3). The release 1.3 figures come from the fourth run of the flow on
the merged RTL (the tree stage onward, on the files of commit 79229d0), judged by
`signoff run signoff/trb.toml --record` at commit 79229d0 with the final bench (SIGNOFF PASS, 28 passed) and by
the project's own checks on that layout, all passing. `make signoff` from a clean checkout of commit 9cc0ef0
rebuilt the same netlist, DEF and database and passed (SIGNOFF PASS, 28 passed, the record equal to the fourth
run's, every own check passing). The release 1.2.1 column is release 1.2's recovered layout with release 1.2.1's bench,
from `runs/release12.rst` and `runs/verification121.rst`.

| target (the specification's) | release 1.3 | release 1.2.1 |
|---|---|---|
| bench: every run passes on the RTL | 12 of 12, with the register port, feedthrough and lane reset checks | 12 of 12 |
| bench on the netlists (gatesim) | 24 of 24 | 24 of 24 |
| throughput, `bench_carrier_msps_min` >= 62.5 MS/s | 63.094 MS/s | 63.094 MS/s |
| mutants (26 of 30, 14 of 20 in control) | 30 of 30, 17 of 20; second draw (`--seed 2`, at commit 876d538, before the last bench changes) 29 of 30, 17 of 20 | the same |
| coverage of lines and branches >= 90% | 99.7%, 99.5% | 99.7%, 99.5% |
| about 48,000 placed cells | 52,535 logic cells (62,670 placed) | 52,791 logic cells (61,478 placed) |
| die 1.6:1, utilization 54% at the start; goal `die_area_um2` <= 22,400 | 22,376.7 um2, 57.0% final | 22,376.7 um2, 55.8% final |
| setup at SS, both modes | func +7.3 ps, shift +143.8 ps, TNS 0 | func +19.8 ps, shift +79.7 ps |
| hold at SS, TT and FF, both modes | +23.2, +11.3, +4.7 ps, TNS 0 | +28.8, +15.0, +5.1 ps |
| core_clk insertion <= 350 ps, skew <= 80 ps | 319.0, 69.6 ps at SS; 204.5, 49.8 ps at FF | 284.6, 39.7 ps at SS |
| lane capture insertion <= 120 ps, spread <= 20 ps, pin-to-D within 40 ps | at most 82.6, 3.6, 30.0 ps | at most 86.1, 3.0, 30.4 ps |
| lane port skew (sign-off's port check, 100 ps) | at most 57.9 ps | at most 52.6 ps |
| clock-pin slew <= 60 ps at TT | 44.6 ps | 34.6 ps |
| every clock-tree pin <= 60 ps at SS and FF, both modes (the SDC's clock-path limit) | 54.3 ps at SS, 44.8 ps at FF, over 15,263 pins | 56.4 ps at SS, 50.0 ps at FF |
| SLVT <= 25% of cells | 5.8% | 1.1% |
| signal routing M1 to M7, power M8 and M9 | no wire above M7; 0 router violations, overflow 0 | the same |
| DRC, LVS | 0 markers, passes | 0 markers, passes |
| static IR drop <= 3% per rail | at most 1.97% | at most 1.77% |
| power | 92.6 mW | 91.0 mW (recovered) |
| scan: every chain shifts on the final netlist | 16 of 16 | 16 of 16 |
| no control output unknown after reset (four-state) | passes, every reset held 16 ns | passes |
| hand-off views written and read back | 13 views, lane skew reports pass at SS and FF | 13 views, from the recovered layout |
| `reg_rdata` settled before `reg_ack` at the pins (interface, Register port) | at least 942 ps less the clock skew; checked at every access in every bench run | -- (one edge, no margin) |
| drop report readable within 200 `core_clk` cycles (interface, Lane FIFO drops) | proved by `make formal` under a head wait of 18 cycles; probe at most 24 cycles over 232 drops | proved under the same assumption; probe at most 16 cycles |

The bank views are typical only, so paths through the banks and the banks' power are estimates.

## Closed and open

Release 1.3 is signed off. `make signoff` from a clean checkout of commit 9cc0ef0, with an empty home, built the
layout from the RTL in 62 minutes at 8 threads and gave SIGNOFF PASS (28 passed), and the project's own checks
passed: the placement gate, the clock report in both modes, the four-state simulation, the scan shift simulation
of all 16 chains and the 13 hand-off views. Its netlist, DEF and database are identical to those of the fourth
run, whose `signoff run --record` wrote `runs/signoff.csv`. `signoff/pending` is empty.

The register port no longer lets `reg_rdata` trail `reg_ack`: the ack rises at the fifth `core_clk` edge after
`reg_req`, two edges after the data are loaded, and the bench checks at every access of every run that the data
already hold the access's value at the edge before the ack. That check fails on release 1.2.1's register port at
the first access whose value differs from the one before. A lane reset no longer reaches the ring writer between
clock edges: the lane reset proof in `make formal` lets the writer's gate and flop each see the change at their
own edge and proves that every accepted sample was popped once and is accepted once; on release 1.2.1's lane FIFO
its three tasks fail, one with a sample accepted twice. `runs/release13.rst` gives the faults, the runs and what
failed on the way.

Earlier releases are recorded in `runs/`: release 1.0 (`runs/release.rst`), ECO 1 and release 1.1
(`runs/eco1.rst`, `runs/release11.rst`), the recovery and release 1.2 (`runs/recovery.rst`,
`runs/release12.rst`) and release 1.2.1 (`runs/verification121.rst`). ECO 1's patches and stages and the
recovery's stages stay in `eco/`, with `signoff/trb_eco1.toml` and `signoff/trb_recovery.toml`; they build and
judge those layouts at commit 851887a and are not part of the current build or CI.

## Known weaknesses

- The clock tree has eight stages at `core_clk`, and its insertion at SS rose from 284.6 ps (release 1.2) to
  319.0 ps, with 69.6 ps of skew, against limits of 350 and 80 ps. Setup at SS has 7.3 ps of margin in `func`.
- Release 1.2's power and area recovery was made on release 1.1's layout and is not part of release 1.3, whose
  power is 92.6 mW against release 1.2's 91.0 mW.
- A lane FIFO can still fill and drop samples with two or more of a lane's carriers whose step (`RATE` plus its
  correction) is below 0x1E1E2, or while `core_clk` is stopped. Every drop is reported, but the samples are lost. A
  drop that no later sample follows, with the lane clock stopped and no lane reset, is not reported until the lane
  sends again, and a FIFO that was full at the stop can drop the first samples after the restart.
- The drop report's 200-cycle bound is proved with the writer's word queue, head position and move grants cut, and
  with the writer assumed to leave a valid FIFO head for at most 18 cycles. That figure comes from a count in the
  plan, not a proof. The proof asserts each reset once, at its start, so a drop after a later reset rests on an
  argument.
- The register port's assertion that `reg_rdata` is stable when the ack rises uses `$rose` and `$stable`, which the
  installed Yosys front end does not read, so it is checked in simulation only.
- `rd_valid` of a lane FIFO is not gated by the core reset and can stay 1 until the first `core_clk` edge inside
  one. The ring writer does not pop then, because its pop includes the reset.
- The lane reset at its 16 ns minimum over a full FIFO is proved (the lane FIFO proof's `stale` task) but not run in
  the bench, which does not fill the FIFO before a lane reset. The overflow run's stopped-lane phase sees only one
  half of each ring word.
- A request raised in the two `core_clk` edges after a core reset's release is not run in the bench.
- Two carriers of a lane at `RATE` 0 alone drop a sample only now and then, so the bench's drop phase also stops
  `core_clk` for 40 ns to make the drops certain.
- Three control mutants of the first draw survive (92, 98 and 109), and one of all modules and three control
  mutants of the second (18, 95, 98 and 109, by place in `doc/plan.rst`). None changes what the ports show inside
  the operating range.
- The registers run's FIFO backlog stays one word below a drop, and covers every entry only because the entries are
  used in turn, which the interface does not state. The enable run's cover point for a CTRL write over a due, late
  silent move compares trials with each other.
- The resets pass at their minimum lengths and also below them in RTL simulation, so the bench shows no margin
  below the minimum; the margin rests on the reset derivation in the specification.
- The scan shift simulation runs in Verilator, which has no unknown value, and no ATPG pattern set was built for
  the chains.
- The kit has one set of extraction rules, so the SS and FF parasitics are the same, and the hand-off SPEF for FF is
  a copy of SS. The hand-off Liberty models carry timing arcs only (`doc/integration.rst`).

## Using it

You need the installed tools: `signoff` (the sign-off command, which judges every result), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, SBY with Yosys-ABC,
KLayout's Python module (`$PYTHON_EXE`) and Python 3 with NumPy. Nothing is fetched from a registry.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants` on `signoff/trb.toml`, beside the flow through placement, the placement gate, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | the 12 bench runs through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make formal` | the lane FIFO, lane reset and drop report proofs, with tasks that must fail, among them the lane reset checks on release 1.2.1's FIFO (about 16 minutes at three jobs) |
| `make synth floorplan pdn scan place` | the flow stages, each writing `build/flow/N_stage.odb` |
| `make stitch cts groute route finish` | scan chains, clock trees, routing, fill and GDS |
| `make picture` | the layout picture by unit, `runs/layout.png` |
| `make clock-report` | core_clk insertion and skew, the lanes' capture skew and the slew at every clock-tree pin against the SDC's limit, on the final layout at SS and FF, in both modes |
| `make handoff` | the hand-off views in `build/flow/handoff`: GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, each mode's SDC per corner with its port budgets resolved, and the lane skew reports at SS and FF, each read back |
| `make signoff` | everything from a clean checkout: the flow to GDS, `signoff run` on `signoff/trb.toml`, the project's own checks (placement gate with utilization and SLVT share, clock report, four-state simulation, scan shift simulation) and the hand-off views |
| `tests/probes/drop_latency_probe.sh` | the drop report's latency over the overflow run, against the 200-cycle bound |
| `scripts/xsim.sh` | four-state Icarus simulation after reset |
| `scripts/scan_shift.sh NETLIST CHAINS` | shifts a pattern through every scan chain |

Make `build/` a link to a folder outside the checkout if you want builds to survive a new checkout. Each flow stage
records a digest of the files it reads in `build/flow/stamps`, so a kept build folder reruns only the stages whose
inputs changed. Run records and the table of runs are in `runs/`, and `signoff/pending` lists what is not yet met.
