#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]

# cells that the flow adds at a level's own top, by name
FLOW_CELLS = [
    ("clock tree", re.compile(r"^(clkbuf|clkleaf|clkbranch|clkload|delaybuf|core_clk_|cap_clk_|link_trim|"
                              r"partition_trunk|.*_shift_(trunk|delay)|.*_strip_|fclk_|mclk_)")),
    ("clock gates", re.compile(r"^(.*\.)?u_gate_\w+\.u_cell$")),
    ("scan lock-up latches", re.compile(r"^scan_lockup_")),
    ("repair buffers", re.compile(r"^(hold|place|rebuffer|split|fanout|gate|input|output|wire|max_length|"
                                  r"electrical_|antenna|ANTENNA|clone|sizeup)")),
    ("pads", re.compile(r"^u_pad_")),
    ("fill and taps", re.compile(r"^(FILLER|TAP|fill|tap|PHY_)")),
]


def unit_of(instance):
    name = instance.replace("\\", "")
    for label, pattern in FLOW_CELLS:
        if pattern.match(name):
            return label
    if "." in name:
        return name.split(".", 1)[0]
    return "level's own logic"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder (holds report.json and power/instances.tsv)")
    parser.add_argument("--label", required=True, help="what the tables describe, such as 'frb_top, release 1.1'")
    arguments = parser.parse_args()

    folder = Path(arguments.run)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_table: {folder}/report.json lacks {', '.join(missing)}")

    units = {}
    total = 0.0
    with open(folder / "power" / "instances.tsv") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(reader.fieldnames or []) != expected:
            sys.exit(f"power_table: unexpected columns in instances.tsv: {reader.fieldnames}")
        for row in reader:
            watts = float(row["total_w"])
            units[unit_of(row["instance"])] = units.get(unit_of(row["instance"]), 0.0) + watts
            total += watts
    if total <= 0.0:
        sys.exit("power_table: instances.tsv sums to no power")

    print(table(f"{arguments.label}: sign-off's power figures", ["Figure", "mW"],
                [[f"``{name}``", f"{figures[name]:.3f}"] for name in FIGURES]))
    # units under 0.1% of the level go together in one row
    small = {name: watts for name, watts in units.items() if watts < 1e-3 * total}
    rows = [[name, f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}"]
            for name, watts in sorted(units.items(), key=lambda item: -item[1]) if name not in small]
    if small:
        watts = sum(small.values())
        rows.append([f"{len(small)} other units", f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}"])
    rows.append(["sum of instances", f"{total * 1e3:.3f}", "100.0"])
    print(table(f"{arguments.label}: power by unit (power/instances.tsv)", ["Unit", "mW", "%"], rows))


if __name__ == "__main__":
    main()
