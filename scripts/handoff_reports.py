#!/usr/bin/env python3
"""Hand-off report excerpts"""

import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUPS = ["spine_*", "*_dec_in*", "*_dec_out*", "llr_*", "apb_*", "scan_*", "rst_*"]


def fail(message):
    print(f"handoff-reports: FAIL: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_header(args, run, title):
    """The lines that name the run and the layout behind a report."""
    written = datetime.datetime.fromtimestamp(os.path.getmtime(run["path"]), datetime.timezone.utc)
    layout_key = os.path.normpath(args.final_def)
    layout = run["report"].get("inputs", {}).get(layout_key)
    same = layout == run["layout"]
    lines = [
        f"MAPD hand-off: {title}",
        "",
        f"Commit:           {args.commit}, the repository's HEAD at hand-off",
        f"Sign-off run:     {args.signoff}, report.json verdict {run['report'].get('verdict')}, "
        f"written {written:%Y-%m-%d %H:%M:%S} UTC",
        f"Run's layout:     {layout_key} sha256 {layout or 'not recorded'}",
        f"Hand-off layout:  {args.final_def} sha256 {run['layout']}",
        "Layouts:          " + ("the same" if same else
                                "NOT the same: the sign-off figures below are of another layout"),
        "",
    ]
    return lines, same


def paths(report_path):
    """Each path of a timing report with its slack."""
    with open(report_path) as report:
        text = report.read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint:") and match:
            found.append((float(match.group(1)), block.rstrip()))
    if not found:
        fail(f"{report_path} holds no path")
    return found


def signoff_ports(tsv_path):
    """Sign-off's slack of each output port, in ps, from its endpoint rows."""
    slacks = {}
    with open(tsv_path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
                key = "setup" if fields[1] == "max" else "hold"
                slacks.setdefault(fields[5], {})[key] = 1000 * float(fields[4])
    return slacks


def own_ports(tsv_path):
    """The hand-off session's slack of each port, in ps."""
    slacks = {}
    with open(tsv_path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "port":
                continue
            if len(fields) != 5:
                fail(f"{tsv_path}: unparsed line: {line.strip()}")
            slacks[fields[1]] = {"direction": fields[2],
                                 "setup": None if fields[3] == "INF" else float(fields[3]),
                                 "hold": None if fields[4] == "INF" else float(fields[4])}
    if not slacks:
        fail(f"{tsv_path} holds no port")
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):9.1f}" if values else f"{'-':>9}"


def timing_report(args, run, mode, corner):
    folder = os.path.join(args.signoff, "timing", mode, corner.upper())
    setup_report = need(os.path.join(folder, "setup.rpt"))
    hold_report = need(os.path.join(folder, "hold.rpt"))
    tsv = need(os.path.join(folder, "sta.tsv"))
    own = own_ports(need(os.path.join(args.resolved, f"resolve_{mode}_{corner}.tsv")))

    lines, same = run_header(args, run, f"timing in {mode} mode at {corner.upper()}")

    # Summary
    slack_check = run["report"].get("checks", {}).get("slack")
    if not slack_check:
        fail(f"{run['path']} has no slack check (not run: {', '.join(run['report'].get('not_run', []))})")
    items = [item for item in slack_check.get("items", []) if item["name"].endswith(f"/{mode}/{corner.upper()}")]
    if not items:
        fail(f"the slack check of {run['path']} has no item for {mode}/{corner.upper()}")
    lines += ["Summary (sign-off)", "------------------", ""]
    lines += [f"{item['name']:28s} {item['status']:5s} {item['text']}" for item in items]
    lines += [f"Note: {note}" for note in slack_check.get("notes", [])]
    lines.append("")

    # Worst paths
    for title, report_path in (("Worst setup path", setup_report), ("Worst hold path", hold_report)):
        slack, text = min(paths(report_path), key=lambda item: item[0])
        lines += [f"{title} (sign-off, {os.path.relpath(report_path, args.signoff)})",
                  "-" * (len(title) + 11 + len(os.path.relpath(report_path, args.signoff)) + 2), "", text, ""]

    # Port slack by group
    theirs = signoff_ports(tsv)
    lines += ["Port slack by group (ps)", "------------------------", "",
              "Sign-off lists a slack for each output port but none for each input port. The",
              "hand-off columns come from the hand-off's own flat session (final layout, its",
              "extraction, this corner alone, the block's constraints), not from sign-off.",
              "There an output's required time counts from the reference register's early",
              "clock arrival for setup and its late one for hold, so it can fall below",
              "sign-off's figure for the same port.", "",
              f"{'group':12s} {'dir':6s} {'ports':>5s} {'sign-off':>9s} {'sign-off':>9s} {'hand-off':>9s} {'hand-off':>9s}",
              f"{'':12s} {'':6s} {'':5s} {'setup':>9s} {'hold':>9s} {'setup':>9s} {'hold':>9s}"]
    for group in GROUPS:
        for direction in ("input", "output"):
            names = [name for name, port in own.items()
                     if fnmatch.fnmatchcase(name, group) and port["direction"] == direction]
            if not names:
                continue
            signoff_setup = worst(theirs.get(name, {}).get("setup") for name in names)
            signoff_hold = worst(theirs.get(name, {}).get("hold") for name in names)
            lines.append(f"{group:12s} {direction:6s} {len(names):5d} {signoff_setup} {signoff_hold} "
                         f"{worst(own[name]['setup'] for name in names)} {worst(own[name]['hold'] for name in names)}")
    untimed = sorted(name for name, port in own.items() if port["setup"] is None and port["hold"] is None)
    lines += ["", f"Untimed ports in the hand-off session: {' '.join(untimed) or 'none'}", ""]
    return lines, same


def ir_report(args, run):
    lines, same = run_header(args, run, "static IR drop")
    ir_check = run["report"].get("checks", {}).get("ir")
    if not ir_check:
        fail(f"{run['path']} has no ir check")
    lines += ["Worst drop per rail (sign-off)", "------------------------------", ""]
    for item in ir_check.get("items", []):
        lines.append(f"{item['name']:10s} {item['status']:5s} {item['text']}")
    lines += [f"Note: {note}" for note in ir_check.get("notes", [])]
    lines.append("")
    for rail in ("VDD", "VSS"):
        with open(need(os.path.join(args.signoff, "ir", f"{rail}.log"))) as log:
            found = [line.rstrip() for line in log if re.match(r"(Worstcase|Average) IR drop|Percentage drop", line)]
        if not found:
            fail(f"ir/{rail}.log has no drop figures")
        lines += [f"{rail} (ir/{rail}.log):"] + [f"  {line}" for line in found]
    lines += ["", f"Map: ir_map.png, drawn from {os.path.join(args.signoff, 'ir')} on {args.final_def}", ""]
    return lines, same


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--resolved", required=True, help="folder of the hand-off's own port slack")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-other-layout", action="store_true",
                        help="pass with a run of another layout, which every report then says")
    args = parser.parse_args()

    path = need(os.path.join(args.signoff, "report.json"))
    with open(path) as source:
        run = {"path": path, "report": json.load(source), "layout": sha256(need(args.final_def))}
    os.makedirs(args.output, exist_ok=True)

    written = []
    for mode in MODES:
        for corner in CORNERS:
            written.append((f"timing_{mode}_{corner}.rpt", *timing_report(args, run, mode, corner)))
    written.append(("ir.rpt", *ir_report(args, run)))
    for name, lines, same in written:
        with open(os.path.join(args.output, name), "w") as report:
            report.write("\n".join(lines) + "\n")
        print(f"handoff-reports: {name}{'' if same else ', of another layout than the hand-off'}")
    if not written[0][2] and not args.allow_other_layout:
        fail(f"{args.signoff} holds the sign-off of another layout than {args.final_def}")


if __name__ == "__main__":
    main()
