#!/usr/bin/env bash
# Lane drop report latency over the overflow run

set -u
cd "$(dirname "$0")/../.."

build=build/probe
run=${RUN:-overflow}
seed=${SEED:-1}
mkdir -p "$build"

# Build the bench with the probe beside it
echo "building trb_tb with the drop latency probe"
if ! verilator --binary --timing -j 4 -Wno-fatal --assert --timescale 1ns/1ps --top-module trb_tb \
    -Mdir "$build/obj" rtl/*.sv tb/models/*.sv tb/trb_tb_model.sv tb/trb_tb.sv \
    tests/probes/drop_latency_probe.sv > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "PROBE FAIL: build failed, see $build/build.log"
  exit 1
fi

# Run and report
log="$build/$run.seed$seed.log"
echo "running $run with seed $seed"
"$build/obj/Vtrb_tb" "+test=$run" "+seed=$seed" "+period_ns=0.94117" "$@" > "$log" 2>&1
status=$?
grep -e 'BENCH' -e '^PROBE' "$log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^PROBE PASS' "$log"; then
  echo "PROBE FAIL: see $log"
  exit 1
fi
