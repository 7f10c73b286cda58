#!/usr/bin/env python3
# Hold buffers by class

import argparse
import csv
import os
import statistics
import subprocess
import sys
import time

start = time.time()


def say(message):
    print(f"hold-classes: [{time.time() - start:5.1f} s] {message}", flush=True)


# Class of the path that needs a buffer most
def path_class(row):
    end, launch, capture = row["end"], row["launch"], row["capture"]
    if end.endswith("/SI"):
        return "scan input from its port" if launch == "port" else "scan hop between chain neighbours"
    if "port" in (launch, capture) or end.startswith("port:"):
        return "port"
    if capture == "memory":
        return "register into memory"
    if launch == "memory":
        return "memory into register"
    if capture == "gate":
        return "register into clock gate enable"
    if launch == "gated" and capture == "gated":
        same = row["start_gate"] == row["end_gate"]
        return "register into register, one gate" if same else "register into register, two gates"
    if launch == capture == "free":
        return "register into register, free tree"
    return "register into register, gated and free"


def main():
    parser = argparse.ArgumentParser(description="Classify the hold buffers of a layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the corner")
    parser.add_argument("--sdc", default="constraints/mapd_func.sdc")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--margin", type=float, default=20.0, help="hold margin of placement and tree repair, ps")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", help="write the class table here as reStructuredText")
    parser.add_argument("--memory-limit", type=int,
                        help="fail when more buffers than this serve a register into a memory input")
    arguments = parser.parse_args()

    # Time every end behind every hold buffer
    os.makedirs(arguments.work, exist_ok=True)
    ends_file = os.path.join(arguments.work, "hold_ends.tsv")
    log_file = os.path.join(arguments.work, "hold_classes.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_classes.tcl")
    environment = dict(os.environ, HOLD_DEF=os.path.abspath(arguments.layout), HOLD_SPEF=os.path.abspath(arguments.spef),
                       HOLD_SDC=os.path.abspath(arguments.sdc), HOLD_CORNER=arguments.corner,
                       HOLD_OUTPUT=os.path.abspath(ends_file))
    if os.path.exists(ends_file):
        os.remove(ends_file)
    say(f"timing {arguments.layout} at {arguments.corner}")
    with open(log_file, "w") as log:
        result = subprocess.run([arguments.timer, "-exit", "-no_init", "-no_splash", script], stdout=log,
                                stderr=subprocess.STDOUT, env=environment, timeout=3600)
    lines = [line.rstrip() for line in open(log_file) if line.startswith("hold-classes")]
    for line in lines[-3:]:
        print(line)
    if result.returncode != 0 or not lines or not lines[-1].endswith("PASS") or not os.path.isfile(ends_file):
        say(f"the timer failed (exit {result.returncode}), see {log_file}")
        say("FAIL")
        sys.exit(1)

    # Pick each buffer's most needy end
    # The need of an end is its slack without the hold buffers on its path.
    buffers = {}
    with open(ends_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["status"] not in ("timed", "untimed", "noend"):
                say(f"unparsed line for {row.get('buffer')}: status '{row['status']}'")
                sys.exit(1)
            entry = buffers.setdefault(row["buffer"], {"master": row["master"], "shift": None, "func": None})
            if row["status"] != "timed":
                continue
            need = float(row["slack"]) - float(row["hold_delay"])
            mode = "shift" if row["end"].endswith("/SI") else "func"
            if entry[mode] is None or need < entry[mode][0]:
                entry[mode] = (need, row)
    say(f"{len(buffers)} hold buffers")

    # Sort the buffers into classes
    classes = {}
    summary = os.path.join(arguments.work, "hold_buffers.tsv")
    with open(summary, "w") as out:
        out.write("buffer\tmaster\tclass\tmodes\tneed_ps\tskew_ps\town_delay_ps\tend\tstart\n")
        for name, entry in sorted(buffers.items()):
            timed = [item for item in (entry["func"], entry["shift"]) if item is not None]
            if not timed:
                kind, modes, need, skew, own = "not timed", "-", None, None, None
                end = start_pin = "-"
            else:
                need, row = min(timed, key=lambda item: item[0])
                kind = path_class(row)
                failing = [mode for mode in ("func", "shift") if entry[mode] is not None and entry[mode][0] < 0]
                if len(failing) == 2:
                    modes = "both"
                elif failing:
                    modes = failing[0]
                elif need < arguments.margin:
                    modes = "margin"
                else:
                    modes = "met"
                skew = own = None
                if row["launch_clock"] != "-":
                    skew = float(row["capture_clock"]) - float(row["launch_clock"])
                    own = float(row["arrival"]) - float(row["launch_clock"]) - float(row["hold_delay"])
                end, start_pin = row["end"], row["start"]
            record = classes.setdefault(kind, {"buffers": 0, "modes": {}, "skews": [], "owns": [], "skew_over_own": 0})
            record["buffers"] += 1
            record["modes"][modes] = record["modes"].get(modes, 0) + 1
            if skew is not None:
                record["skews"].append(skew)
                record["owns"].append(own)
                if skew > own:
                    record["skew_over_own"] += 1
            fields = [name, entry["master"], kind, modes, "-" if need is None else f"{need:.1f}",
                      "-" if skew is None else f"{skew:.1f}", "-" if own is None else f"{own:.1f}", end, start_pin]
            out.write("\t".join(fields) + "\n")

    # Print the table
    header = ("Class", "Buffers", "func", "shift", "both", "margin", "met", "Skew (ps)", "Own (ps)", "Skew > own")
    rows = []
    for kind, record in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        modes = record["modes"]
        median_skew = f"{statistics.median(record['skews']):.1f}" if record["skews"] else "n/a"
        median_own = f"{statistics.median(record['owns']):.1f}" if record["owns"] else "n/a"
        rows.append((kind, str(record["buffers"]), *(str(modes.get(mode, 0)) for mode in ("func", "shift", "both", "margin", "met")),
                     median_skew, median_own, str(record["skew_over_own"])))
    total = sum(record["buffers"] for record in classes.values())
    totals = {mode: sum(record["modes"].get(mode, 0) for record in classes.values()) for mode in ("func", "shift", "both", "margin", "met")}
    rows.append(("All", str(total), *(str(totals[mode]) for mode in ("func", "shift", "both", "margin", "met")), "", "", ""))
    widths = [max(len(header[column]), *(len(entry[column]) for entry in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(entry, widths)).rstrip() for entry in rows]
    text.append(rule)
    print()
    print("\n".join(text))
    print()
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(text) + "\n")
    say(f"modes: func, shift or both fail hold without the buffers; margin meets 0 ps but not {arguments.margin:g} ps; "
        f"met meets {arguments.margin:g} ps at {arguments.corner}")
    say(f"table of every buffer in {summary}")
    if arguments.memory_limit is not None:
        memory = classes.get("register into memory", {"buffers": 0})["buffers"]
        say(f"register into memory: {memory} buffers, limit {arguments.memory_limit}")
        if memory > arguments.memory_limit:
            say("FAIL")
            sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
