# TRB: timing-recovery elastic sample buffer

The TRB is the timing-recovery elastic sample buffer of a 16-carrier satellite hub demodulator, on ASAP7 at
1.0625 GHz. It takes 16 interleaved carriers of complex 16-bit samples at 125 MS/s each from four
source-synchronous DDR lanes, keeps a 128-sample elastic ring per carrier in eight 128x64 two-port SRAM banks,
interpolates each carrier at its timing instant with a Farrow interpolator shared over a 16-slot wheel, steers
each carrier's NCO with a Gardner detector and a PI loop filter, and sends the result out on AXI4-Stream. A 272-bit
fabric bus passes through on its own clock, and an unclocked four-phase register port sets the per-carrier
controls. The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`.

![Placed layout](runs/placed.png)

The picture shows the placed design: the bank row of four facing pairs across the middle, the lanes along the
north edge and the feedthrough columns at the west and east ends of the bank row.

## Status

The RTL is complete at full size and passes its bench; the design is placed at the real clock and has had one
full pass to GDS and sign-off. It is not signed off: the open items are in `signoff/pending`.

| target (the specification's) | measured | run |
|---|---|---|
| bench: every run passes on the RTL | 12 of 12 | `make bench` |
| throughput, `bench_carrier_msps_min` >= 62.5 MS/s | 63.094 MS/s | workload run |
| mutants (26 of 30, 14 of 20 in control) | 30 of 30, 17 of 20 | `make function`, first draw |
| coverage of lines and branches >= 90% | passes | `make function` |
| about 48,000 placed cells | 56,747 (FARROW_ORDER 2) | placement after the RTL timing fixes |
| die 1.6:1, utilization 54% at the start | 189.216 x 118.260 um, 53.7% (53.1% placed) | placement at the real clock |
| placed WNS at SS within 5% of the period (-47 ps) | func +22.7 ps, TNS 0; shift +117.5 ps, TNS 0 | placement after the RTL timing fixes |
| setup at SS, hold at FF (func) | -132.7 ps, -30.0 ps | first full pass |
| core_clk insertion <= 350 ps, skew <= 80 ps | 282 ps latency at SS; skew over all clocks 230 ps | first full pass |
| lane port skew (sign-off's port check, 100 ps) | 99, 92, 103, 154 ps | first full pass |
| SLVT <= 25% of cells | 7.4% placed | placement after the RTL timing fixes |
| signal routing M1 to M7, power M8 and M9 | no wire above M7; 0 router violations | first full pass |
| DRC | 115 markers of M6.W.2 | first full pass |
| LVS | passes | first full pass |
| static IR drop <= 3% per rail | not measured (power run errored) | first full pass |

The records of these runs are in `runs/`; each row names its record by title. The first full pass was made from the
RTL before the timing fixes, so its figures are those of the earlier netlist.

## Using it

You need the installed tools: `signoff` (the sign-off command, which judges every result), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, SBY with Yosys-ABC,
KLayout's Python module (`$PYTHON_EXE`) and Python 3 with NumPy. Nothing is fetched from a registry.

| command | what it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | `signoff run signoff/trb.toml --only lock,design,bench,coverage,mutants` beside the flow through placement, the placement gate, the floorplan check and `signoff run --early` on the placed database |
| `make bench` | the 12 bench runs through `signoff run --only lock,design,bench` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make formal` | the lane FIFO clear proof (about 7 minutes) |
| `make synth floorplan pdn scan place` | the flow stages, each writing `build/flow/N_stage.odb` |
| `make stitch cts groute route finish` | scan chains, clock trees, routing, fill and GDS |
| `make signoff` | everything from a clean checkout to GDS, then the whole `signoff run` and the project's own checks |
| `scripts/xsim.sh` | four-state Icarus simulation after reset |
| `scripts/scan_shift.sh NETLIST CHAINS` | shifts a pattern through every scan chain |

Make `build/` a link to a folder outside the checkout if you want builds to survive a new checkout.

Run records and the table of runs are in `runs/`. Open items that `signoff` reports are listed in `signoff/pending`.
