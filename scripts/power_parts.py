#!/usr/bin/env python3
# Power by part from sign-off's per-instance report

import argparse
import csv
import json
import sys

PARTS = ["Macros (Liberty, plus the estimates)", "Flip-flops", "Clock tree buffers", "Register clock gates",
         "Hold buffers", "Inverters", "Other logic and buffers", "Spare cells"]


def part_of(name, cell):
    if name.startswith("spare_"):
        return "Spare cells"
    if cell.startswith("fake"):
        return PARTS[0]
    if name.startswith("hold"):
        return "Hold buffers"
    if cell.startswith("ICG"):
        return "Register clock gates"
    if name.startswith("clkbuf"):
        return "Clock tree buffers"
    if cell.startswith(("SDF", "DFF")):
        return "Flip-flops"
    if cell.startswith("INV"):
        return "Inverters"
    return "Other logic and buffers"


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's instance power by part")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--label", default="Power (mW)")
    arguments = parser.parse_args()

    figures = json.load(open(arguments.report))["figures"]
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit(f"power-parts: {arguments.report} has no {key}")
    sums = {part: 0.0 for part in PARTS}
    counts = {part: 0 for part in PARTS}
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, ValueError):
                sys.exit(f"power-parts: unparsed line {row}")
            part = part_of(row["instance"].replace("\\", ""), row["cell"])
            sums[part] += watts * 1e3
            if watts > 0 or not row["cell"].startswith(("FILLER", "DECAP", "TAPCELL")):
                counts[part] += 1

    # The macros' estimates stand only in the block's figure
    listed = sums[PARTS[0]]
    sums[PARTS[0]] = figures["macro_power_mw"]
    total = sum(sums.values())
    if abs(total - figures["power_mw"]) > 0.05:
        sys.exit(f"power-parts: parts add up to {total:.2f} mW, the report says {figures['power_mw']:.2f} mW")
    print(f"power-parts: macros {listed:.2f} mW from Liberty, {figures['macro_power_mw'] - listed:.2f} mW of estimates")

    width = max(len(part) for part in PARTS) + 12
    rule = "=" * width + "  " + "=" * len(arguments.label)
    print(rule)
    print("Part".ljust(width) + "  " + arguments.label)
    print(rule)
    for part in PARTS:
        label = part if part == PARTS[0] else f"{part} ({counts[part]:,})"
        print(label.ljust(width) + "  " + f"{sums[part]:.1f}")
    print("Block".ljust(width) + "  " + f"{figures['power_mw']:.1f}")
    print(rule)


if __name__ == "__main__":
    main()
