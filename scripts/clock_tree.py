#!/usr/bin/env python3
# Clock tree check at SS and FF

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
FIGURE = re.compile(r"^clock-tree (SS|FF): \[ *\d+ s\] (.+?)\s+(-?\d+\.\d) ps\s+budget +(\d+) ps\s+(PASS|FAIL)$")
INSERTION = re.compile(r"^clock-tree (SS|FF): \[ *\d+ s\] (\S+ insertion delay.*?)\s+(-?\d+\.\d) ps(?:\s+budget at SS only)?$")
VERDICT = re.compile(r"^clock-tree (SS|FF): \[ *\d+ s\] (PASS|FAIL)$")

start = time.time()
output_lock = threading.Lock()


def say(message):
    with output_lock:
        print(f"clock-tree: [{time.time() - start:5.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


# Time one corner in its own session
def run_corner(corner, spef, arguments, results):
    log_path = os.path.join(arguments.work, f"clock_tree_{corner.lower()}.log")
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=os.path.abspath(arguments.layout),
                       CLOCK_SPEF=os.path.abspath(spef), CLOCK_SDC=os.path.abspath(arguments.sdc),
                       CLOCK_SHIFT_SDC=os.path.abspath(arguments.shift_sdc))
    command = [arguments.timer, "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads), SCRIPT]
    result = {"log": log_path, "figures": [], "verdict": None, "errors": [], "unparsed": [], "timed_out": False}
    begin = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")

        def expire():
            result["timed_out"] = True
            process.kill()

        timer = threading.Timer(arguments.timeout, expire)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith(f"clock-tree {corner}:") or line.startswith("clock-tree:"):
                with output_lock:
                    print(line, flush=True)
                figure = FIGURE.match(line)
                insertion = INSERTION.match(line)
                verdict = VERDICT.match(line)
                if figure:
                    result["figures"].append(figure.groups())
                elif insertion:
                    result["figures"].append(insertion.groups() + ("-", "-"))
                elif verdict:
                    result["verdict"] = verdict.group(2)
                elif line.endswith(("PASS", "FAIL")):
                    result["unparsed"].append(line)
            elif line.startswith(("Error", "[ERROR")):
                result["errors"].append(line)
                with output_lock:
                    print(f"clock-tree {corner}: timer: {line}", flush=True)
        process.wait()
        timer.cancel()
    result["code"] = process.returncode
    result["seconds"] = time.time() - begin
    results[corner] = result


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and macro alignment at SS and FF")
    parser.add_argument("--def", dest="layout", default="build/final/mapd.def")
    parser.add_argument("--spef-ss", default="build/handoff/mapd_ss.spef")
    parser.add_argument("--spef-ff", default="build/handoff/mapd_ff.spef")
    parser.add_argument("--sdc", default="constraints/mapd_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/mapd_shift.sdc", help="read over the first for shift's slews")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--work", default="build/own/clock_tree")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2), help="corners timed at once")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each corner")
    arguments = parser.parse_args()

    # Check the inputs and tools
    spefs = {"SS": arguments.spef_ss, "FF": arguments.spef_ff}
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    for path in [arguments.layout, arguments.sdc, arguments.shift_sdc, SCRIPT] + list(spefs.values()):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not shutil.which(arguments.timer):
        fail(f"{arguments.timer} is not on PATH")
    os.makedirs(arguments.work, exist_ok=True)
    say(f"layout {arguments.layout}, constraints {arguments.sdc}")
    for corner, path in spefs.items():
        say(f"{corner} parasitics {path}")

    # Time both corners, two sessions at most at once
    results = {}
    pending = list(spefs.items())
    while pending:
        batch, pending = pending[:arguments.jobs], pending[arguments.jobs:]
        threads = [threading.Thread(target=run_corner, args=(corner, spef, arguments, results))
                   for corner, spef in batch]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()

    # Sum up
    failed = []
    print()
    print(f"{'corner':6}  {'figure':60}  {'value':>8}  {'budget':>6}  result")
    for corner in spefs:
        result = results[corner]
        for _, figure, value, budget, verdict in result["figures"]:
            limit = f"{budget:>3} ps" if budget != "-" else "     -"
            print(f"{corner:6}  {figure:60}  {value:>5} ps  {limit}  {verdict}")
        problems = []
        if result["timed_out"]:
            problems.append(f"timed out after {arguments.timeout} s")
        if result["code"] != 0 and result["verdict"] != "FAIL":
            problems.append(f"timer exit {result['code']} without a verdict")
        if result["errors"]:
            problems.append(f"{len(result['errors'])} timer errors")
        if result["unparsed"]:
            problems.append(f"{len(result['unparsed'])} unparsed figure lines")
        if result["verdict"] is None:
            problems.append("no verdict")
        if not result["figures"]:
            problems.append("no figures")
        over = [figure for figure in result["figures"] if figure[4] == "FAIL"]
        if over:
            problems.append(f"{len(over)} figures over budget")
        if result["verdict"] == "PASS" and (result["code"] != 0 or over):
            problems.append("verdict PASS disagrees with the figures")
        if problems:
            failed.append(corner)
        state = "; ".join(problems) if problems else "every figure within budget"
        print(f"{corner:6}  {result['seconds']:.0f} s, {state} (log {result['log']})")
    print()
    if failed:
        say(f"FAIL ({', '.join(failed)})")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
