#!/usr/bin/env python3
"""Stand-alone hand-off constraints"""

import argparse
import re
import sys

CORNERS = ("ss", "ff")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+"
                   r"((?:-(?:max|min)\s+)?)(-?\d+(?:\.\d+)?)\s+((?:-add_delay\s+)?)(\[.+\])\s*$")
HELPER = re.compile(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s")


def fail(message):
    print(f"handoff-sdc: FAIL: {message}")
    sys.exit(1)


def read_arrivals(path):
    """Reference register and early and late arrival of each clock, in ps."""
    arrivals = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                if len(fields) != 5:
                    fail(f"{path}: unparsed line: {line.strip()}")
                arrivals[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    if not arrivals:
        fail(f"{path} holds no clock arrival")
    return arrivals


def resolve(command, side, budget, early, late):
    """Delay from the clock port that the budget against the reference register comes to."""
    if command == "set_input_delay":
        return budget + (late if side == "max" else early)
    return budget - (early if side == "max" else late)


def delay_lines(match, arrivals, corner, line_number):
    """The delay command of one corner, split into -max and -min where it names neither."""
    indent, command, variable, side, budget, add_delay, objects = match.groups()
    if variable not in arrivals["clock_of"]:
        fail(f"line {line_number}: ${variable} is no at_mean_arrival result")
    clock = arrivals["clock_of"][variable]
    reference, early, late = arrivals[corner][clock]
    sides = [side.split()[0].lstrip("-")] if side else ["max", "min"]
    lines = []
    for one in sides:
        value = resolve(command, one, float(budget), early, late)
        lines.append(f"{command} -clock {clock} -{one} {value:.2f} {add_delay}{objects}")
    return lines


def rewrite(source_lines, arrivals, commit, source_name, title_suffix, keep_driving_cell):
    """The stand-alone constraints as lines."""
    output = []
    group = None
    clock_lines = [i for i, line in enumerate(source_lines) if line.lstrip().startswith("create_clock")]
    if not clock_lines:
        fail(f"{source_name} creates no clock")

    def close_group():
        nonlocal group
        if group is None:
            return
        indent = group["indent"]
        output.append(f"{indent}switch $::mapd_corner {{")
        for corner in CORNERS:
            output.append(f"{indent}    {corner} {{")
            output.extend(f"{indent}        {line}" for line in group[corner])
            output.append(f"{indent}    }}")
        output.append(f"{indent}}}")
        group = None

    for index, line in enumerate(source_lines):
        number = index + 1
        match = DELAY.match(line)
        if match:
            if group is None:
                group = {"indent": match.group(1), **{corner: [] for corner in CORNERS}}
            for corner in CORNERS:
                group[corner].extend(delay_lines(match, arrivals, corner, number))
            continue
        close_group()

        arrival = ARRIVAL.match(line)
        if arrival:
            variable, clock = arrival.groups()
            arrivals["clock_of"][variable] = clock
            output.append(f"# {clock} delays count from the {clock} port and include the arrival at its reference register")
            for corner in CORNERS:
                reference, early, late = arrivals[corner][clock]
                output.append(f"# ({corner}: {reference}, early {early:.2f} ps, late {late:.2f} ps)")
            continue
        if re.match(r"^\s*source\s+/opt/signoff/", line):
            continue
        if HELPER.search(line) and not line.lstrip().startswith("#"):
            fail(f"line {number} can't be resolved: {line.strip()}")
        if not keep_driving_cell and line.lstrip().startswith("set_driving_cell"):
            continue

        if index == 0 and line.startswith("#"):
            output.append(f"{line}{title_suffix}")
            output.append("")
            output.append(f"# Resolved from {source_name} on the final layout of commit {commit}")
            output.append("# Set mapd_corner to ss or ff before reading this file, because each port delay")
            output.append("# counts from the edge at the clock port and includes the block's own clock")
            output.append("# arrival at that corner. Times are in ps. Outputs lose the credit for the clock")
            output.append("# path that their register shares with the reference register, so they time")
            output.append("# a little tighter here than under the block's own constraints.")
            output.append("if {![info exists ::mapd_corner] || $::mapd_corner ni {" + " ".join(CORNERS) + "}} {")
            output.append(f'    error "set mapd_corner to {" or ".join(CORNERS)} before reading this file"')
            output.append("}")
            continue
        output.append(line)

        if index == clock_lines[-1]:
            output.append("# Propagate the clocks through the block's own tree")
            output.append("set_propagated_clock [all_clocks]")
    close_group()
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"arrivals resolved at {corner}")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--model-output", required=True, help="the same without set_driving_cell")
    args = parser.parse_args()

    with open(args.sdc) as source:
        source_lines = source.read().splitlines()
    if any(line.rstrip().endswith("\\") for line in source_lines):
        fail(f"{args.sdc} continues a line, which this script does not join")

    for path, suffix, keep in ((args.output, ", hand-off constraints", True),
                               (args.model_output, ", timing model constraints", False)):
        arrivals = {corner: read_arrivals(getattr(args, corner)) for corner in CORNERS}
        arrivals["clock_of"] = {}
        lines = rewrite(source_lines, arrivals, args.commit, args.sdc, suffix, keep)
        with open(path, "w") as result:
            result.write("\n".join(lines) + "\n")
        delays = sum(1 for line in lines if re.match(r"\s*set_(input|output)_delay ", line))
        print(f"handoff-sdc: {path}, {delays} port delays over {len(CORNERS)} corners")


if __name__ == "__main__":
    main()
