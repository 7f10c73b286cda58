#!/usr/bin/env python3
"""Worst paths by class from a sign-off run"""
import argparse
import os
import re
import sys

# Path classes, by start and end point
# A class matches where both patterns match the start and end instance or port.
CLASSES = [
    ("forward ACS recursion", r"u_lane\[\d\]\.lane\.u_forward_acs\.", r"u_lane\[\d\]\.lane\.u_forward_acs\."),
    ("backward ACS recursion", r"u_lane\[\d\]\.lane\.u_backward_acs\.", r"u_lane\[\d\]\.lane\.u_backward_acs\."),
    ("forward metric to ACS", r"u_lane\[\d\]\.lane\.u_forward_metric\.", r"u_lane\[\d\]\.lane\.u_forward_acs\."),
    ("backward metric to ACS", r"u_lane\[\d\]\.lane\.u_backward_metric\.", r"u_lane\[\d\]\.lane\.u_backward_acs\."),
    ("forward branch metric", r"u_lane\[\d\]\.lane\.", r"u_lane\[\d\]\.lane\.u_forward_metric\."),
    ("backward branch metric", r"u_lane\[\d\]\.lane\.", r"u_lane\[\d\]\.lane\.u_backward_metric\."),
    ("alpha memory read", r"u_lane\[\d\]\.lane\.u_alpha\.u_macro/", r"u_lane\[\d\]\.lane\.u_alpha\.read_data"),
    ("alpha read data to LLR unit", r"u_lane\[\d\]\.lane\.u_alpha\.read_data", r"u_lane\[\d\]\.lane\.u_llr\."),
    ("table word to the lanes", r"u_lms\.u_table\.", r"u_lane\[\d\]\.lane\."),
    ("SRAM inputs", r".", r".*u_macro/"),
    ("canceller and slicer", r"u_(ici|frontend)\.", r"u_(ici|frontend)\."),
    ("corner turn to llr_data", r"u_cornerturn\.", r"llr_(data|valid)"),
]
PORT_GROUPS = [
    ("spine_*", r"spine_"),
    ("*_dec_in*", r"(left|right)_dec_in"),
    ("*_dec_out*", r"(left|right)_dec_out"),
    ("llr_*", r"llr_"),
    ("apb_*", r"apb_"),
    ("scan_*", r"scan_"),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_run(path):
    slacks = []
    clock_of = {}
    ports = set()
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                check = fields[1]
                value, end, start = float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""
                slacks.append((check, value, end, start))
            elif fields[0] == "sink":
                clock_of[instance(fields[2])] = fields[1]
            elif fields[0] == "port":
                ports.add(fields[1])
    return slacks, clock_of, ports


def classify(slack, clock_of, ports):
    check, value, end, start = slack
    for name, pattern in PORT_GROUPS:
        if start in ports and re.match(pattern, start):
            return f"{name} inputs"
        if end in ports and re.match(pattern, end):
            return f"{name} outputs"
    if instance(start) in clock_of and instance(end) in clock_of and clock_of[instance(start)] != clock_of[instance(end)]:
        return "clock crossings"
    for name, start_pattern, end_pattern in CLASSES:
        if re.match(start_pattern, start) and re.match(end_pattern, end):
            return name
    return "other"


def failing_table(slacks, clock_of, ports, mode):
    rows = {}
    for slack in slacks:
        key = (classify(slack, clock_of, ports), slack[0])
        row = rows.setdefault(key, {"endpoints": 0, "failing": 0, "total": 0.0, "worst": None})
        row["endpoints"] += 1
        if slack[1] < 0:
            row["failing"] += 1
            row["total"] += slack[1]
        if row["worst"] is None or slack[1] < row["worst"][1]:
            row["worst"] = slack
    for check in ("max", "min"):
        if mode == "shift" and check == "max":
            continue
        failing = sum(row["failing"] for (name, kind), row in rows.items() if kind == check)
        print(f"  {check}: {failing} failing endpoints")
        print(f"  {'=' * 30}  {'=' * 9}  {'=' * 9}  {'=' * 10}  {'=' * 10}  {'=' * 60}")
        print(f"  {'class':30}  {'endpoints':>9}  {'failing':>9}  {'TNS (ps)':>10}  {'worst (ps)':>10}  worst path")
        print(f"  {'=' * 30}  {'=' * 9}  {'=' * 9}  {'=' * 10}  {'=' * 10}  {'=' * 60}")
        for (name, kind), row in sorted(rows.items(), key=lambda item: item[1]["worst"][1]):
            if kind != check:
                continue
            worst = row["worst"]
            print(f"  {name:30}  {row['endpoints']:9d}  {row['failing']:9d}  {row['total'] * 1000:10.1f}  "
                  f"{worst[1] * 1000:10.1f}  {worst[3]} -> {worst[2]}")
        print(f"  {'=' * 30}  {'=' * 9}  {'=' * 9}  {'=' * 10}  {'=' * 10}  {'=' * 60}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--mode", action="append")
    parser.add_argument("--corner", action="append")
    parser.add_argument("--failing", action="store_true",
                        help="count the failing endpoints of each class, ports and crossings included, as a table")
    args = parser.parse_args()
    modes = args.mode or ["func", "shift"]
    corners = args.corner or ["SS", "FF"]

    for mode in modes:
        for corner in corners:
            path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                print(f"paths: {path} is missing", file=sys.stderr)
                return 1
            slacks, clock_of, ports = read_run(path)
            if not slacks or not clock_of:
                print(f"paths: no slack or sink lines in {path}", file=sys.stderr)
                return 1
            print(f"\n{mode} {corner}: {len(slacks)} endpoint checks from {path}")
            if args.failing:
                failing_table(slacks, clock_of, ports, mode)
                continue

            # Worst of each class
            print(f"  {'class':28} {'check':6} {'slack (ps)':>10}  start -> end")
            for check in ("max", "min"):
                if mode == "shift" and check == "max":
                    continue
                for name, start_pattern, end_pattern in CLASSES:
                    found = [s for s in slacks if s[0] == check and re.match(start_pattern, s[3]) and re.match(end_pattern, s[2])]
                    if not found:
                        print(f"  {name:28} {check:6} {'none':>10}")
                        continue
                    worst = min(found, key=lambda s: s[1])
                    print(f"  {name:28} {check:6} {worst[1] * 1000:10.1f}  {worst[3]} -> {worst[2]}  ({len(found)} endpoints)")

                # Crossings between the clocks
                crossing = [s for s in slacks if s[0] == check and instance(s[3]) in clock_of and instance(s[2]) in clock_of
                            and clock_of[instance(s[3])] != clock_of[instance(s[2])]]
                if crossing:
                    worst = min(crossing, key=lambda s: s[1])
                    print(f"  {'clock crossings':28} {check:6} {worst[1] * 1000:10.1f}  {worst[3]} -> {worst[2]}  ({len(crossing)} endpoints)")
                elif check == "max":
                    print(f"  {'clock crossings':28} {check:6} {'none':>10}")

            # Worst of each port group, inputs as start points and outputs as end points
            print(f"  {'port group':28} {'check':6} {'slack (ps)':>10}  start -> end")
            for name, pattern in PORT_GROUPS:
                for check in ("max", "min"):
                    found = [s for s in slacks if s[0] == check and (
                        (s[3] in ports and re.match(pattern, s[3])) or (s[2] in ports and re.match(pattern, s[2])))]
                    if not found:
                        print(f"  {name:28} {check:6} {'none':>10}")
                        continue
                    worst = min(found, key=lambda s: s[1])
                    print(f"  {name:28} {check:6} {worst[1] * 1000:10.1f}  {worst[3]} -> {worst[2]}  ({len(found)} endpoints)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
