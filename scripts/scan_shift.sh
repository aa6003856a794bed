#!/usr/bin/env bash
# Scan shift simulation through every chain

set -u
here=$PWD

usage() {
  echo "usage: $0 NETLIST.v CHAINS.json [--top NAME] [--out DIR]"
  echo "  CHAINS.json lists the chains, each with \"chain\", \"clock\", \"scan_in\", \"scan_out\", \"length\""
  echo "  (flops) and \"inversions\" (inverting stages). Resets are held inactive, scan_en is 1, and each"
  echo "  scan_out must give its chain's pattern exactly \"length\" clocks after it went in."
  echo "SCAN FAIL (bad arguments)"
  exit 2
}

[ $# -ge 2 ] || usage
netlist=$1
chains=$2
shift 2
top=trb
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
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
chains=$(absolute "$chains")
out=$(absolute "$out")
cd "$(dirname "$0")/.."
out=${out:-build/scan}

kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [ ! -f "$netlist" ] || [ ! -f "$chains" ] || [ -z "${FLOW_HOME:-}" ] || ! ls "$kit"/asap7sc7p5t_*.v > /dev/null 2>&1; then
  echo "scan: needs the netlist $netlist, the chain file $chains and the ASAP7 cell models under \$FLOW_HOME"
  echo "SCAN FAIL (missing input)"
  exit 1
fi
mkdir -p "$out"
echo "scan: netlist $netlist, chains $chains, top $top"

# Point the LVT and SLVT cells at the kit's RVT models, which have the same function
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out/netlist_rvt.v"

# Write the chain table, the port drivers and the design instance for the bench
if ! python3 - "$out/netlist_rvt.v" "$chains" "$top" "$out/scan_chains.svh" <<'EOF'
import json
import re
import sys

netlist_path, chains_path, top, header_path = sys.argv[1:5]

# Read the top module's ports
text = open(netlist_path).read()
match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
if not match:
    sys.exit("scan: no module %s in the netlist" % top)
ports = {}
for direction, low_high, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                             match.group(1), re.M):
    width = 1
    if low_high:
        high, low = [int(x) for x in re.findall(r"\d+", low_high)]
        width = abs(high - low) + 1
    for name in names.split(","):
        ports[name.strip()] = (direction, width, bool(low_high))

# Read the chains, as a list or under "chains"
data = json.load(open(chains_path))
chains = data["chains"] if isinstance(data, dict) else data
if not chains:
    sys.exit("scan: the chain file lists no chain")


def split_pin(pin, direction):
    found = re.fullmatch(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[\s*(\d+)\s*\])?\s*", pin)
    if not found or found.group(1) not in ports:
        sys.exit("scan: %s is not a port of %s" % (pin, top))
    name, bit = found.group(1), int(found.group(2) or 0)
    if ports[name][0] != direction:
        sys.exit("scan: %s is not an %s of %s" % (pin, direction, top))
    return name, bit


clocks = set()
rows = []
for chain in chains:
    for key in ("chain", "clock", "scan_in", "scan_out", "length", "inversions"):
        if key not in chain:
            sys.exit("scan: a chain has no %s" % key)
    if chain["length"] < 1:
        sys.exit("scan: chain %s has no flops" % chain["chain"])
    clock, _ = split_pin(chain["clock"], "input")
    clocks.add(clock)
    rows.append((chain, split_pin(chain["scan_in"], "input"), split_pin(chain["scan_out"], "output")))


def held_value(name):
    if name == "scan_en":
        return 1
    if re.search(r"(rst|reset)", name, re.I):
        return 1 if re.search(r"(_n|_b|n)$", name) else 0
    return 0


lines = []
lines.append("localparam int CHAINS = %d;" % len(rows))
lines.append("localparam int LONGEST = %d;" % max(chain["length"] for chain, _, _ in rows))
lines.append("int chain_number [CHAINS] = '{%s};" % ", ".join(str(chain["chain"]) for chain, _, _ in rows))
lines.append("int chain_length [CHAINS] = '{%s};" % ", ".join(str(chain["length"]) for chain, _, _ in rows))
lines.append("int chain_inversions [CHAINS] = '{%s};" % ", ".join(str(chain["inversions"]) for chain, _, _ in rows))
lines.append("string chain_name [CHAINS] = '{%s};" % ", ".join(
    '"chain %s on %s, %s to %s, %d flops"' % (chain["chain"], chain["clock"], chain["scan_in"], chain["scan_out"],
                                            chain["length"]) for chain, _, _ in rows))
lines.append("logic shift_clk;")
connections = []
for name, (direction, width, vector) in ports.items():
    declared = "[%d:0] " % (width - 1) if vector else ""
    if direction == "input" and name in clocks:
        connections.append(".%s(shift_clk)" % name)
    elif direction == "input":
        lines.append("logic %sin_%s = %d'd%d;" % (declared, name, width, held_value(name) * ((1 << width) - 1)))
        connections.append(".%s(in_%s)" % (name, name))
    else:
        lines.append("wire %sout_%s;" % (declared, name))
        connections.append(".%s(out_%s)" % (name, name))
lines.append("%s dut (\n  %s\n);" % (top, ",\n  ".join(connections)))
lines.append("task automatic drive_scan_in(int index, bit value);")
lines.append("  case (index)")
for index, (_, (name, bit), _) in enumerate(rows):
    select = "[%d]" % bit if ports[name][2] else ""
    lines.append("    %d: in_%s%s = value;" % (index, name, select))
lines.append("    default: ;")
lines.append("  endcase")
lines.append("endtask")
lines.append("function automatic logic read_scan_out(int index);")
lines.append("  case (index)")
for index, (_, _, (name, bit)) in enumerate(rows):
    select = "[%d]" % bit if ports[name][2] else ""
    lines.append("    %d: return out_%s%s;" % (index, name, select))
lines.append("    default: return 1'bx;")
lines.append("  endcase")
lines.append("endfunction")
open(header_path, "w").write("\n".join(lines) + "\n")
held = [name for name, (direction, _, _) in ports.items() if direction == "input" and name not in clocks
        and held_value(name)]
print("scan: %d chains on %s; held at 1: %s" % (len(rows), ", ".join(sorted(clocks)), ", ".join(held)))
EOF
then
  echo "SCAN FAIL (chain file or netlist not understood)"
  exit 1
fi

# Build with the kit's cell models and the project's SRAM model
sources=("$out/netlist_rvt.v" "$kit"/asap7sc7p5t_*.v tests/scan/trb_scan_tb.sv)
grep -q fakeregfile_128x64 "$out/netlist_rvt.v" && sources+=(tb/models/fakeregfile_128x64.sv)
echo "scan: building with iverilog"
if ! iverilog -g2012 -gspecify -gno-assertions -I "$out" -s trb_scan_tb -o "$out/scan.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -v -e "sorry:" -e "warning:" "$out/build.log" | head -n 20
  echo "SCAN FAIL (build, see $out/build.log)"
  exit 1
fi

# Shift and judge the last line
echo "scan: shifting"
vvp -n "$out/scan.vvp" 2>&1 | tee "$out/scan.log"
verdict=$(grep -e "^SCAN PASS" -e "^SCAN FAIL" "$out/scan.log" | tail -n 1)
if [ "$verdict" != "SCAN PASS" ]; then
  [ -z "$verdict" ] && echo "SCAN FAIL (no verdict, see $out/scan.log)"
  exit 1
fi
exit 0
