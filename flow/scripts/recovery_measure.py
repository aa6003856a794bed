#!/usr/bin/env python3
"""Recovery measurement: power by group, hold buffers by path class, cells with room."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

BANK_STATED_MW = 2.5
REPAIR_PREFIXES = ("place", "wire", "input", "output", "clone", "rebuffer", "split", "gain")
TOUCH_MARGIN_PS = 30.0
CLASS_TITLES = {
    "shift_across_branches": "scan shift into SI, across clock branches",
    "shift_same_branch": "scan shift into SI, within one clock branch",
    "bank_write": "bank write data, address and enable",
    "bank_read": "bank read address and enable",
    "register": "functional register to register",
    "ports": "ports",
    "other": "other",
}


def fail(message):
    print(f"measure: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    return match.group(1) if match else "bank" if cell.startswith("fake") else "other"


def group_of(row, hold_names, scan_enable):
    name = row["instance"]
    cell = row["master"]
    if cell.startswith("fake"):
        return "banks"
    if cell.startswith("ICG"):
        return "clock gates"
    if row["drives_clock"] == "1":
        return "clock tree buffers"
    if row["sequential"] == "1":
        return "registers"
    if name in hold_names:
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES) and cell.startswith("BUF"):
        return "repair buffers"
    if name in scan_enable:
        return "scan enable tree"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--measured", required=True, choices=["start", "final"])
    args = parser.parse_args()
    build = Path(args.build)
    measured = args.measured

    power = read_table(build / f"power_{measured}.tsv")
    holds = read_table(build / f"holds_{measured}.tsv")
    slacks = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            slacks[(mode, corner)] = {
                row["instance"]: row for row in read_table(build / f"slack_{measured}" / f"{mode}_{corner}.tsv")
            }
    print(f"measure: {len(power)} cells, {len(holds)} hold chains, slack of {len(slacks[('func', 'SS')])} cells")

    hold_names = set()
    hold_class = {}
    for chain in holds:
        for member in chain["buffers"].split(","):
            hold_names.add(member)
            hold_class[member] = chain["class"]

    # The recovery's own hold buffers, which the chain table of the flow's
    # hold buffers leaves out
    own_holds = {row["instance"] for row in power if row["instance"].startswith("recovery_hold")}
    hold_names |= own_holds

    # Scan enable tree: buffers fed from scan_en, named by the flow
    scan_enable = {row["instance"] for row in power if row["instance"].startswith("scan_en")}

    # Power by group
    lines = []
    groups = {}
    register_clock = 0.0
    total = [0.0, 0.0, 0.0]
    for row in power:
        group = group_of(row, hold_names, scan_enable)
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        internal = float(row["internal_w"])
        clock_part = float(row["clock_pin_internal_w"])
        if group == "registers":
            register_clock += clock_part
            internal -= clock_part
        entry[0] += 1
        entry[1] += float(row["area_um2"])
        entry[2] += internal
        entry[3] += float(row["switching_w"])
        entry[4] += float(row["leakage_w"])
        total[0] += float(row["internal_w"])
        total[1] += float(row["switching_w"])
        total[2] += float(row["leakage_w"])
    groups["register clock pins"] = [0, 0.0, register_clock, 0.0, 0.0]
    bank_count = groups["banks"][0]
    order = ["banks", "clock tree buffers", "clock gates", "register clock pins", "registers",
             "combinational logic", "hold buffers", "repair buffers", "scan enable tree"]
    lines.append("Power by group at SS, mW (register clock pins: the registers' internal power with only the clock toggling)")
    lines.append("")
    lines.append(f"{'group':<24} {'cells':>6} {'area um2':>9} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
    for group in order:
        count, area, internal, switching, leakage = groups.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        lines.append(f"{group:<24} {count:>6} {area:>9.1f} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} "
                     f"{leakage * 1e3:>8.3f} {(internal + switching + leakage) * 1e3:>8.3f}")
    stated = bank_count * BANK_STATED_MW
    table_total = sum(total) * 1e3
    logic_area = sum(v[1] for k, v in groups.items() if k != "banks")
    logic_count = sum(v[0] for k, v in groups.items() if k != "banks")
    lines.append(f"{'banks, stated beyond Liberty':<24} {'':>6} {'':>9} {'':>9} {'':>9} {'':>8} {stated:>8.3f}")
    lines.append(f"{'total':<24} {len(power):>6} {'':>9} {total[0] * 1e3:>9.3f} {total[1] * 1e3:>9.3f} "
                 f"{total[2] * 1e3:>8.3f} {table_total + stated:>8.3f}")
    logic_mw = table_total - sum(v for v in [(groups['banks'][2] + groups['banks'][3] + groups['banks'][4]) * 1e3])
    lines.append(f"logic cells {logic_count}, area {logic_area:.1f} um2, power {logic_mw:.3f} mW")
    lines.append("")

    # Leakage by threshold voltage class
    leakage = {}
    counts = {}
    for row in power:
        key = flavour(row["master"])
        leakage[key] = leakage.get(key, 0.0) + float(row["leakage_w"])
        counts[key] = counts.get(key, 0) + 1
    lines.append("Leakage at SS by threshold voltage class, mW")
    lines.append("")
    for key in ("SL", "L", "R", "bank", "other"):
        if key in leakage:
            lines.append(f"{key:<6} {counts[key]:>6} cells {leakage[key] * 1e3:>8.3f}")
    lines.append("")

    # Hold buffers by path class, with the worst hold slack of each chain
    def worst(name, column):
        values = []
        for table in slacks.values():
            row = table.get(name)
            if row and row[column] != "":
                values.append(float(row[column]))
        return min(values) if values else None

    by_class = {}
    power_of = {row["instance"]: row for row in power}
    for chain in holds:
        members = chain["buffers"].split(",")
        entry = by_class.setdefault(chain["class"], {"chains": 0, "buffers": 0, "area": 0.0, "power": 0.0, "slack": []})
        entry["chains"] += 1
        entry["buffers"] += len(members)
        for member in members:
            row = power_of.get(member)
            if row is None:
                fail(f"hold buffer {member} has no power row")
            entry["area"] += float(row["area_um2"])
            entry["power"] += float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
        slack = [worst(member, "hold_ps") for member in members]
        slack = [value for value in slack if value is not None]
        if slack:
            entry["slack"].append(min(slack))
    lines.append("Hold buffers by path class (worst hold slack of each chain over SS, TT and FF in both modes, ps)")
    lines.append("")
    lines.append(f"{'class':<44} {'chains':>6} {'buffers':>7} {'area um2':>8} {'mW':>6} {'min':>6} {'median':>6} {'>=16':>5}")
    for key, entry in sorted(by_class.items(), key=lambda item: -item[1]["buffers"]):
        slack = sorted(entry["slack"])
        room = sum(1 for value in slack if value >= 16.0)
        lines.append(f"{CLASS_TITLES.get(key, key):<44} {entry['chains']:>6} {entry['buffers']:>7} {entry['area']:>8.1f} "
                     f"{entry['power'] * 1e3:>6.3f} {slack[0] if slack else 0:>6.1f} "
                     f"{statistics.median(slack) if slack else 0:>6.1f} {room:>5}")
    own = [row for row in power if row["instance"] in own_holds]
    own_area = sum(float(row["area_um2"]) for row in own)
    own_power = sum(float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"]) for row in own)
    own_title = "the recovery's own, in front of short inputs"
    lines.append(f"{own_title:<44} {'':>6} {len(own):>7} {own_area:>8.1f} "
                 f"{own_power * 1e3:>6.3f}")
    lines.append("")

    # Cells with room at every corner in both modes
    kinds = {}
    for row in power:
        group = group_of(row, hold_names, scan_enable)
        if group in ("banks", "clock gates", "clock tree buffers", "scan enable tree") or row["master"].startswith("TIE"):
            continue
        setup = worst(row["instance"], "setup_ps")
        if setup is None or setup < TOUCH_MARGIN_PS:
            continue
        key = (group, flavour(row["master"]))
        entry = kinds.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += float(row["area_um2"])
        entry[2] += float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
    lines.append(f"Cells with at least {TOUCH_MARGIN_PS:.0f} ps of setup slack at SS, TT and FF in both modes")
    lines.append("")
    lines.append(f"{'group':<24} {'flavour':<7} {'cells':>6} {'area um2':>9} {'mW':>7}")
    for (group, vt), (count, area, mw) in sorted(kinds.items()):
        lines.append(f"{group:<24} {vt:<7} {count:>6} {area:>9.1f} {mw * 1e3:>7.3f}")

    text = "\n".join(lines) + "\n"
    output = build / f"measure_{measured}.txt"
    output.write_text(text)
    print(text)
    print(f"measure: wrote {output}")


if __name__ == "__main__":
    main()
