#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import os
import re
import subprocess
import sys


def fail(message):
    print(f"handoff-manifest: FAIL: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        return source.read()


def lef_facts(text):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    supplies = {}
    for name in ("VDD", "VSS"):
        block = re.search(rf"PIN {name}\b(.*?)END {name}\b", text, re.S)
        use = re.search(r"USE\s+(\w+)", block.group(1)).group(1) if block else "none"
        straps = len(re.findall(r"\bRECT\b", block.group(1))) if block else 0
        supplies[name] = f"{name} {straps} straps (USE {use})"
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.S | re.M)
    layers = re.findall(r"LAYER\s+(M\d+)", obstruction.group(1)) if obstruction else []
    return (f"abstract, SIZE {size.group(1)} x {size.group(2)} um, {len(pins) - 2} signal pins, "
            f"M9 power pins {supplies['VDD']} and {supplies['VSS']}, obstructions on {layers[0]} to {layers[-1]}"
            if size and layers else "abstract without SIZE or obstructions")


def liberty_facts(text, mode):
    area = re.search(r"cell\s*\(\s*\"?mapd\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text)
    pins = re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
    arcs = {}
    groups = 0
    for pin_text in re.split(r"\bpin\s*\(", text)[1:]:
        name = pin_text.split('"')[1] if pin_text.startswith('"') else pin_text.split(")")[0]
        for group in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", pin_text, re.S):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", group)
            arcs.setdefault(kind, set()).add((name, related.group(1) if related else ""))
            groups += 1
    names = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock-to-output"}
    listed = ", ".join(f"{len(found)} {names.get(kind, kind)}" for kind, found in sorted(arcs.items()))
    return (f"timing model, area {area.group(1) if area else '?'} um2 (the die), {len(pins)} pins, "
            f"arcs {listed} in {groups} timing groups (a late and an early one for each clock-to-output arc), "
            f"from the {mode} constraints without driving cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--model-mode", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    folder = args.dir

    models = len(re.findall(r"^DensityModel\s+\d+", read(args.rcx_rules), re.M))
    if models < 1:
        fail(f"{args.rcx_rules} holds no RC model")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.splitlines()
    check = [line for line in read(os.path.join(folder, "work", "check_views.log")).splitlines()
             if line.startswith("check-views: PASS") or line.startswith("check-views: FAIL")]
    if check != ["check-views: PASS"]:
        fail("the check of the views did not pass")

    # Describe each view
    spef_nets = {}
    for corner in ("ss", "ff"):
        spef_nets[corner] = read(os.path.join(folder, f"mapd_{corner}.spef")).count("\n*D_NET ")
    declarations = re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\w+\s*;",
                              read(os.path.join(folder, "mapd.v"))[:1 << 16], re.M)
    ports = sum(abs(int(msb) - int(lsb)) + 1 if msb else 1 for msb, lsb in declarations)
    rows = [
        ("mapd.gds", "routed and merged layout, a copy of the final GDS"),
        ("mapd.lef", lef_facts(read(os.path.join(folder, "mapd.lef")))),
        ("mapd.v", f"final netlist, {ports} ports"),
    ]
    for corner in ("ss", "ff"):
        rows.append((f"mapd_{corner}.spef", f"{spef_nets[corner]} nets, extraction for the "
                     f"{'slow' if corner == 'ss' else 'fast'} corner"))
    for mode in ("func", "shift"):
        text = read(os.path.join(folder, f"mapd_{mode}.sdc"))
        delays = len(re.findall(r"^\s*set_(?:input|output)_delay ", text, re.M)) // 2
        rows.append((f"mapd_{mode}.sdc", f"stand-alone {mode} constraints, {delays} port delays a corner, "
                     "set mapd_corner to ss or ff before reading"))
    for corner in ("ss", "ff"):
        rows.append((f"mapd_{corner}.lib", liberty_facts(read(os.path.join(folder, f"mapd_{corner}.lib")), args.model_mode)))
    rows.append(("mapd.pins", "pin order, a copy of flow/mapd.pins"))
    reports = sorted(os.listdir(os.path.join(folder, "reports")))
    run_line = next((line for line in read(os.path.join(folder, "reports", "ir.rpt")).splitlines()
                     if line.startswith("Sign-off run:")), "Sign-off run: unknown")
    layouts = next((line for line in read(os.path.join(folder, "reports", "ir.rpt")).splitlines()
                    if line.startswith("Layouts:")), "")
    layouts = ("The run is of the hand-off's layout." if layouts.split(":", 1)[-1].strip() == "the same"
               else "The run is of ANOTHER layout than the hand-off's.")
    for name in reports:
        rows.append((f"reports/{name}", "IR drop map of the sign-off run" if name.endswith(".png")
                     else "excerpt of the sign-off run"))

    # Write the list
    now = datetime.datetime.now(datetime.timezone.utc)
    width = max(len(name) for name, _ in rows)
    lines = ["MAPD hand-off views", "",
             f"Commit {args.commit}" + (f", with {len(changed)} tracked files changed in the working tree" if changed else ""),
             f"Written {now:%Y-%m-%d %H:%M} UTC", "",
             f"{'File':{width}s} {'Bytes':>11s}  Content"]
    for name, text in rows:
        lines.append(f"{name:{width}s} {os.path.getsize(os.path.join(folder, name)):11d}  {text}")
    lines += ["", "Notes", ""]
    if models == 1:
        lines.append(f"- {os.path.basename(args.rcx_rules)} holds one RC model, so mapd_ss.spef and mapd_ff.spef "
                     "are the same extraction: there is no separate maximum and minimum RC.")
    else:
        lines.append(f"- {os.path.basename(args.rcx_rules)} holds {models} RC models, and each SPEF is the model "
                     "that HANDOFF_RC_MODEL_SS or _FF names.")
    lines += [
        "- The port delays of the constraints count from the clock port and include the block's own clock",
        "  arrival at the corner that mapd_corner names. Output delays carry no credit for the clock path that",
        "  the launching register shares with the reference register, so outputs time tighter than under the",
        "  block's own constraints (work/check_views.log gives the gap at each corner).",
        f"- The models are written from the {args.model_mode} constraints. Their delays take the block's derates",
        "  at the top, as in the constraints. The resets are bounded by set_max_delay -ignore_clock_latency in",
        "  the block, which the models do not hold, so their reset arcs include the clock latency.",
        "- " + re.sub(r"\s+", " ", f"{run_line.replace('Sign-off run:', 'Reports from')}. {layouts}"),
        f"- Check of the views: {check[0].split(': ', 1)[1]} (work/check_views.log)",
    ]
    with open(args.output, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff-manifest: {args.output}, {len(rows)} files")


if __name__ == "__main__":
    main()
