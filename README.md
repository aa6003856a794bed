# TRB: timing-recovery elastic sample buffer

The TRB is the timing-recovery elastic sample buffer of a 16-carrier satellite hub demodulator, on ASAP7 at
1.0625 GHz. It takes 16 interleaved carriers of complex 16-bit samples at 125 MS/s each from four
source-synchronous DDR lanes, keeps a 128-sample elastic ring per carrier in eight 128x64 two-port SRAM banks,
interpolates each carrier at its timing instant with a Farrow interpolator shared over a 16-slot wheel, steers
each carrier's NCO with a Gardner detector and a PI loop filter, and sends the result out on AXI4-Stream. A 272-bit
fabric bus passes through on its own clock, and an unclocked four-phase register port sets the per-carrier
controls. The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, and what a chip team
needs `doc/integration.rst`.

Release 1.4 is release 1.3 with its power and area recovered. The recovery stages now follow the flow's finishing
stage: on the routed layout they move cells with room to slower threshold flavours and narrower drives, take out
the hold buffers that restitched scan chains no longer need, route again and repair hold, so the released layout
meets release 1.2's goals of 91.5 mW and 9,574 um2 again. The RTL, constraints, outline, pins and clock tree are
those of release 1.3, which mended the register port's data settling and the lane reset's path between clock edges.

![Layout by unit](runs/layout.png)

The picture shows the release 1.4 layout with the cells coloured by unit and the wiring and supply mesh hidden: the
bank row of eight SRAMs across the middle with their channel registers, the feedthrough columns at its west and
east ends, the lane capture fences and FIFOs along the north edge with the ring writer below them, and the
interpolator, carrier state, loop and output queue south of the banks.

## Targets

Each figure names the run that made it, and the runs are recorded in `runs/` (`runs/runs.rst` is the table,
`runs/release14.rst` the record of release 1.4). The release 1.4 figures come from the third recovery run on
release 1.3's routed layout (the hold stage onward, on the files of commit 19a5f5c), judged by
`signoff run signoff/trb.toml --record` at commit 19a5f5c (SIGNOFF PASS, 29 passed, goals 9 of 9) and by the
project's own checks on that layout, all passing. A fresh clone of commit 19a5f5c with an empty build folder and an
empty home built the same netlist, DEF and database from the RTL with `make signoff`, and at commit fdc98f8, which
holds the record rows, `make signoff` in that checkout rebuilt nothing and passed (SIGNOFF PASS, 29 passed, the
record 16 of 16, every own check passing). The release 1.3 column is release 1.3's fourth run, from
`runs/release13.rst`.

| target (the specification's) | release 1.4 | release 1.3 |
|---|---|---|
| bench: every run passes on the RTL | 12 of 12, with the register port, feedthrough and lane reset checks | the same |
| bench on the netlists (gatesim) | 24 of 24 | 24 of 24 |
| throughput, `bench_carrier_msps_min` >= 62.5 MS/s | 63.094 MS/s | 63.094 MS/s |
| mutants (26 of 30, 14 of 20 in control) | 30 of 30, 17 of 20 (survivors 92, 98, 109); second draw (`--seed 2`, at commit 876d538, before the last bench changes) 29 of 30, 17 of 20 | the same |
| coverage of lines and branches >= 90% | 99.7%, 99.5% | 99.7%, 99.5% |
| about 48,000 placed cells | 52,535 logic cells (60,536 placed) | 52,535 logic cells (62,670 placed) |
| die 1.6:1, utilization 54% at the start; goal `die_area_um2` <= 22,400 | 22,376.7 um2, 54.7% final | 22,376.7 um2, 57.0% final |
| setup at SS, both modes | func +17.6 ps, shift +131.5 ps, TNS 0 | func +7.3 ps, shift +143.8 ps |
| hold at SS, TT and FF, both modes | +17.9, +11.0, +4.6 ps, TNS 0 | +23.2, +11.3, +4.7 ps |
| core_clk insertion <= 350 ps, skew <= 80 ps | 319.4, 68.5 ps at SS; 204.9, 49.1 ps at FF | 319.0, 69.6 ps at SS; 204.5, 49.8 ps at FF |
| lane capture insertion <= 120 ps, spread <= 20 ps, pin-to-D within 40 ps | at most 84.0, 3.6, 31.4 ps | at most 82.6, 3.6, 30.0 ps |
| lane port skew (sign-off's port check, 100 ps) | at most 57.9 ps | at most 57.9 ps |
| clock-pin slew <= 60 ps at TT | 46.1 ps | 44.6 ps |
| every clock-tree pin <= 60 ps at SS and FF, both modes (the SDC's clock-path limit) | 55.8 ps at SS, 45.2 ps at FF, over 15,263 pins | 54.3 ps at SS, 44.8 ps at FF |
| SLVT <= 25% of cells | 1.0% | 5.8% |
| signal routing M1 to M7, power M8 and M9 | no wire above M7; 0 router violations | the same |
| DRC, LVS | 0 markers, passes | 0 markers, passes |
| static IR drop <= 3% per rail | at most 1.95% | at most 1.97% |
| recovery goal `power_mw` <= 91.5 | 90.22 mW, met | 92.58 mW, missed |
| recovery goal `cell_area_um2` <= 9,574 | 9,300.0 um2, met | 9,787.1 um2, missed |
| recovery stages' own bounds (sign-off's `frozen` figures) | 122 cells added, 2,256 removed, 23,393 resized, 0 moved, 51,034 nets rerouted | -- |
| scan: every chain shifts on the final netlist | 16 of 16 | 16 of 16 |
| no control output unknown after reset (four-state) | passes, every reset held 16 ns | passes |
| hand-off views written and read back | 13 views, lane skew reports pass at SS and FF | 13 views |
| `reg_rdata` settled before `reg_ack` at the pins (interface, Register port) | at least 942 ps less the clock skew; checked at every access in every bench run | the same |
| drop report readable within 200 `core_clk` cycles (interface, Lane FIFO drops) | proved by `make formal` under a head wait of 18 cycles; probe at most 24 cycles over 232 drops | the same |

The bank views are typical only, so paths through the banks and the banks' power are estimates.

## Closed and open

Release 1.4 is signed off. It meets every target of release 1.3 and both recovery goals: 90.22 mW against at most 91.5 mW, and
9,300.0 um2 against at most 9,574 um2, from the sign-off run of the third recovery run, whose
`signoff run --record` wrote `runs/signoff.csv` (SIGNOFF PASS, 29 passed). The project's own checks passed on
that layout: the placement gate, the clock report in both modes, the four-state simulation, the scan shift
simulation of all 16 chains and the 13 hand-off views. `make signoff` in a clean checkout repeated the layout byte
for byte and passed, as the targets above say.

`signoff/pending` is empty.

Release 1.3 mended two faults of release 1.2.1. `reg_ack` rises at the fifth `core_clk` edge after `reg_req`, two
edges after the data are loaded, and the bench checks at every access of every run that the data already hold the
access's value at the edge before the ack. A lane reset reaches the ring writer only through synchronizers, and the
lane reset proof in `make formal` fails on release 1.2.1's lane FIFO. `runs/release13.rst` gives the faults and
the runs.

Earlier releases are recorded in `runs/`: release 1.0 (`runs/release.rst`), ECO 1 and release 1.1
(`runs/eco1.rst`, `runs/release11.rst`), the recovery and release 1.2 (`runs/recovery.rst`,
`runs/release12.rst`), release 1.2.1 (`runs/verification121.rst`) and release 1.3 (`runs/release13.rst`). ECO 1's
patches and stages stay in `eco/` with `signoff/trb_eco1.toml`, and `signoff/trb_recovery.toml` judged release
1.2's recovery of release 1.1's layout. They build and judge those layouts at commit 851887a and are not part of
the current build or CI.

## Known weaknesses

- The clock tree has eight stages at `core_clk`, and its insertion at SS is 319.4 ps, with 68.5 ps of skew,
  against limits of 350 and 80 ps. Hold at FF has 4.6 ps of margin.
- The two feedthrough columns are not balanced: the east column's mean clock arrival is 46.1 ps after the west's at
  SS. Every port register stays within 34.7 ps of `fabric_clk`'s mean arrival, against sign-off's 62.5 ps, and the
  hold margin of the west column's inputs rests on the recovery's hold buffers.
- The recovery routes every signal net again from its guides, because the router's incremental mode left a kept
  pin without an access point (DRT-1231) on this layout, and a retry with that net rerouted ended in a crash of the
  router's connectivity check. The wires of release 1.3 are not kept.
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
| `make recovery` | the power and area recovery stages on the routed layout, writing the released layout to `build/recovery` |
| `make picture` | the released layout's picture by unit, `runs/layout.png` |
| `make clock-report` | core_clk insertion and skew, the lanes' capture skew and the slew at every clock-tree pin against the SDC's limit, on the released layout at SS and FF, in both modes |
| `make handoff` | the hand-off views of the released layout in `build/recovery/handoff`: GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, each mode's SDC per corner with its port budgets resolved, and the lane skew reports at SS and FF, each read back |
| `make own-checks` | the project's own checks on the released layout: placement gate with utilization and SLVT share, clock report, four-state simulation, scan shift simulation and the hand-off views |
| `make signoff` | everything from a clean checkout: the flow to GDS, the recovery, `signoff run` on `signoff/trb.toml` and `make own-checks` |
| `tests/probes/drop_latency_probe.sh` | the drop report's latency over the overflow run, against the 200-cycle bound |
| `scripts/xsim.sh` | four-state Icarus simulation after reset |
| `scripts/scan_shift.sh NETLIST CHAINS` | shifts a pattern through every scan chain |

Make `build/` a link to a folder outside the checkout if you want builds to survive a new checkout. Each flow stage
records a digest of the files it reads in `build/flow/stamps`, so a kept build folder reruns only the stages whose
inputs changed. Run records and the table of runs are in `runs/`, and `signoff/pending` lists what is not yet met.
