#!/usr/bin/env bash
# Four-state reset simulation with Icarus

set -u
here=$PWD

netlist=""
rtl=""
out=""
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *)
      echo "usage: $0 [--rtl DIR | --netlist NETLIST.v] [--out DIR] [+reset_ns=N]"
      echo "  the RTL (default rtl/) runs with the project's clock gate and SRAM models, a netlist with the"
      echo "  ASAP7 cell models under \$FLOW_HOME; +reset_ns is how long every reset is held with every clock"
      echo "  running (default 16 ns, the longest minimum in func)"
      echo "XSIM FAIL (bad arguments)"
      exit 2
      ;;
  esac
done

# Take paths from where the script was called, then work from the project root
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    "") echo "" ;;
    *) echo "$here/$1" ;;
  esac
}
netlist=$(absolute "$netlist")
rtl=$(absolute "$rtl")
out=$(absolute "$out")
cd "$(dirname "$0")/.."
rtl=${rtl:-rtl}
out=${out:-build/xsim}
mkdir -p "$out"
log=$out/xsim.log
bench=tests/xsim/trb_xsim_tb.sv

# Collect the sources
if [ -z "$netlist" ]; then
  echo "xsim: RTL mode on $rtl"
  if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
    echo "XSIM FAIL (no RTL in $rtl)"
    exit 1
  fi
  sources=("$rtl"/*.sv tb/models/*.sv "$bench")
  flags=(-g2012 -gsupported-assertions)
else
  kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  if [ ! -f "$netlist" ] || [ -z "${FLOW_HOME:-}" ] || ! ls "$kit"/asap7sc7p5t_*.v > /dev/null 2>&1; then
    echo "xsim: needs the netlist $netlist and the ASAP7 cell models under \$FLOW_HOME"
    echo "XSIM FAIL (missing input)"
    exit 1
  fi
  echo "xsim: netlist mode on $netlist"

  # Point the LVT and SLVT cells at the kit's RVT models, which have the same function.
  # Only the kit's own cell files are read, since dff.v and empty.v redefine cells.
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out/netlist_rvt.v"
  sources=("$out/netlist_rvt.v" "$kit"/asap7sc7p5t_*.v tb/models/fakeregfile_128x64.sv "$bench")
  flags=(-g2012 -gno-assertions -gspecify)
fi

# Build
echo "xsim: building with iverilog ${flags[*]}"
if ! iverilog "${flags[@]}" -s trb_xsim_tb -o "$out/xsim.vvp" "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -v -e "sorry:" -e "warning:" "$out/build.log" | head -n 20
  echo "XSIM FAIL (build, see $out/build.log)"
  exit 1
fi

# Run and judge the last line
echo "xsim: running"
vvp -n "$out/xsim.vvp" "${plusargs[@]}" 2>&1 | tee "$log" | grep -v "^VCD"
verdict=$(grep -e "^XSIM PASS" -e "^XSIM FAIL" "$log" | tail -n 1)
if [ "$verdict" != "XSIM PASS" ]; then
  [ -z "$verdict" ] && echo "XSIM FAIL (no verdict, see $log)"
  exit 1
fi
exit 0
