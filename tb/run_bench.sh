#!/usr/bin/env bash
# Build and run the TRB testbench

set -u
cd "$(dirname "$0")/.."

build=build/tb
period_ns=${PERIOD_NS:-0.94117}
all_runs=(workload backpressure loop_lock registers pipeline_writes lane_reset core_reset all_resets overflow enable
          lane_clocks feedthrough)
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${all_runs[@]}")
fi
mkdir -p "$build/logs"

milliseconds() {
  echo $(( $(date +%s%N) / 1000000 ))
}

seconds_since() {
  local elapsed=$(( $(milliseconds) - $1 ))
  printf "%d.%02d" $(( elapsed / 1000 )) $(( elapsed % 1000 / 10 ))
}

# Build the bench with the design
echo "building trb_tb with Verilator"
start=$(milliseconds)
if ! verilator --binary --timing -j 4 -Wno-fatal --assert --timescale 1ns/1ps --top-module trb_tb \
    -Mdir "$build/obj" rtl/*.sv tb/models/*.sv tb/trb_tb_model.sv tb/trb_tb.sv > "$build/logs/build.log" 2>&1; then
  tail -n 30 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
echo "built in $(seconds_since "$start") s"

# Run each test and judge its log
passed=0
failed=0
total_start=$(milliseconds)
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  echo "running $run"
  start=$(milliseconds)
  "$build/obj/Vtrb_tb" "+test=$run" "+seed=${SEED:-1}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(seconds_since "$start")
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  grep '^FIGURE' "$log" || true
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    printf "  %-16s PASS  %6s s\n" "$run" "$seconds"
    passed=$((passed + 1))
  else
    grep -m 3 -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log" | sed 's/^/    /'
    printf "  %-16s FAIL  %6s s  (log %s)\n" "$run" "$seconds" "$log"
    failed=$((failed + 1))
  fi
done
echo "all runs in $(seconds_since "$total_start") s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
