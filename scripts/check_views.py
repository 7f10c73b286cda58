#!/usr/bin/env python3
"""Hand-off views against the final layout"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

# A pin centre may sit this far from the DEF's, well under the 0.024 um pin width.
PLACE_TOLERANCE_UM = 0.005
# Timing tolerance between the model and flat timing, in ps. The model's tables
# are interpolated over the drive and load of the ports, which moved a port's
# slack by up to 3.5 ps against flat timing on the final layout.
SLACK_TOLERANCE_PS = 5.0
# Inputs may differ from the block's own constraints by rounding alone, in ps.
ROUNDING_PS = 0.05
GROUPS = ["spine_*", "*_dec_in*", "*_dec_out*", "llr_*", "apb_*", "scan_*"]
SUPPLIES = ("VDD", "VSS")

failures = []


def report(ok, message):
    print(f"check-views: {'ok  ' if ok else 'FAIL'} {message}", flush=True)
    if not ok:
        failures.append(message)


def netlist_ports(path, top):
    """Port bits and directions of the top module, in the order declared."""
    with open(path) as netlist:
        text = netlist.read(1 << 20)
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    body = text[start.end():]
    ports = {}
    declarations = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body[:body.find("endmodule")], re.M):
        declarations.append((direction, msb, lsb, name))
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: no ports found in module {top}")
    return ports, declarations


def transform(rect, origin, orientation):
    """A pin rectangle placed at origin with the DEF orientation."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die area and pin shapes of the DEF, in um."""
    units = 1000.0
    die = None
    pins = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("PINS"):
                break
        name = None
        shapes = []
        for line in layout:
            words = line.split()
            if line.startswith("END PINS"):
                break
            if words[:1] == ["-"]:
                name = words[1]
                pins[name] = []
                shapes = []
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                shapes.append((words[2], tuple(value / units for value in numbers[:4])))
            elif words[:1] == ["+"] and len(words) > 1 and words[1] in ("FIXED", "PLACED", "COVER"):
                origin = tuple(int(value) / units for value in re.findall(r"-?\d+", line)[:2])
                orientation = line.split(")")[1].split()[0]
                for layer, rect in shapes:
                    pins[name].append((layer, transform(rect, origin, orientation)))
                shapes = []
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, pins


def read_lef(path, macro):
    """SIZE and pin shapes of the macro, in um."""
    size = None
    pins = {}
    uses = {}
    pin = None
    layer = None
    inside = False
    with open(path) as abstract:
        for line in abstract:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif pin and words[:1] == ["USE"]:
                uses[pin] = words[1]
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"]:
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif pin and words == ["END", pin]:
                pin = None
            elif words == ["END", macro]:
                break
    if size is None:
        raise ValueError(f"{path} has no MACRO {macro} with a SIZE")
    return size, pins, uses


def read_liberty(path):
    """Area and pin directions of the model's cell."""
    with open(path) as model:
        text = model.read()
    area = re.search(r"cell\s*\(\s*\"?mapd\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text)
    pins = dict(re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text))
    return (float(area.group(1)) if area else None), pins


def side(rect, die):
    """The die edge that a pin rectangle touches."""
    x0, y0, x1, y1 = rect
    edges = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1], "north": y1 >= die[3]}
    touched = [edge for edge, on in edges.items() if on]
    return touched[0] if len(touched) == 1 else "inside" if not touched else "corner"


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def bus_of(name):
    return name.split("[")[0]


def check_pins(args, ports):
    """Step 1: the abstract against the DEF."""
    die, def_pins = read_def(args.layout_def)
    size, lef_pins, uses = read_lef(args.lef, "mapd")
    width, height = die[2] - die[0], die[3] - die[1]
    report(abs(size[0] - width) < 1e-6 and abs(size[1] - height) < 1e-6,
           f"LEF SIZE {size[0]:g} x {size[1]:g} um, DEF DIEAREA {width:g} x {height:g} um")

    # Compare each port, and sum up by bus
    by_bus = {}
    for name in ports:
        bus = by_bus.setdefault(bus_of(name), {"count": 0, "layers": set(), "sides": set(), "offset": 0.0, "bad": []})
        bus["count"] += 1
        if name not in lef_pins or not lef_pins[name]:
            bus["bad"].append(f"{name} is no PIN of the LEF")
            continue
        if name not in def_pins or not def_pins[name]:
            bus["bad"].append(f"{name} is no PIN of the DEF")
            continue
        lef_layer, lef_rect = lef_pins[name][0]
        def_layer, def_rect = def_pins[name][0]
        lef_side, def_side = side(lef_rect, (0.0, 0.0, size[0], size[1])), side(def_rect, die)
        lef_centre, def_centre = centre(lef_rect), centre(def_rect)
        offset = max(abs(lef_centre[0] - def_centre[0]), abs(lef_centre[1] - def_centre[1]))
        bus["layers"].add(lef_layer)
        bus["sides"].add(lef_side)
        bus["offset"] = max(bus["offset"], offset)
        if lef_layer != def_layer:
            bus["bad"].append(f"{name} is on {lef_layer} in the LEF and {def_layer} in the DEF")
        if lef_side != def_side:
            bus["bad"].append(f"{name} is on the {lef_side} edge in the LEF and the {def_side} edge in the DEF")
        if offset > PLACE_TOLERANCE_UM:
            bus["bad"].append(f"{name} is {offset:.3f} um from its DEF place, centre "
                              f"({lef_centre[0]:.3f}, {lef_centre[1]:.3f}) against ({def_centre[0]:.3f}, {def_centre[1]:.3f})")
        if len(lef_pins[name]) != 1 or len(def_pins[name]) != 1:
            bus["bad"].append(f"{name} has {len(lef_pins[name])} LEF and {len(def_pins[name])} DEF shapes")
    for bus, summary in by_bus.items():
        for problem in summary["bad"]:
            report(False, f"pin {problem}")
        report(not summary["bad"],
               f"pins {bus}: {summary['count']} on {'/'.join(sorted(summary['layers'])) or '-'}, "
               f"{'/'.join(sorted(summary['sides'])) or '-'} edge, centres within {summary['offset']:.3f} um of the DEF")

    extra = sorted(set(lef_pins) - set(ports) - set(SUPPLIES))
    report(not extra, f"LEF pins beyond the netlist's ports: {len(extra)} {' '.join(extra[:5])}")

    # Compare the supply straps
    for supply, use in zip(SUPPLIES, ("POWER", "GROUND")):
        lef_shapes = sorted(lef_pins.get(supply, []))
        def_shapes = sorted(def_pins.get(supply, []))
        layers = sorted({layer for layer, _ in lef_shapes})
        same = len(lef_shapes) == len(def_shapes) and all(
            a[0] == b[0] and max(abs(p - q) for p, q in zip(a[1], b[1])) <= PLACE_TOLERANCE_UM
            for a, b in zip(lef_shapes, def_shapes))
        report(uses.get(supply) == use and layers == ["M9"] and same,
               f"{supply}: USE {uses.get(supply)}, {len(lef_shapes)} shapes on {'/'.join(layers) or '-'} "
               f"against {len(def_shapes)} in the DEF, {'the same' if same else 'not the same'}")
    return die


def check_liberty(args, ports, die):
    """The models' area and pins against the netlist and the die."""
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for corner, path in (("ss", args.ss_lib), ("ff", args.ff_lib)):
        area, pins = read_liberty(path)
        report(area is not None and abs(area - die_area) < 0.01,
               f"{corner} model area {area} um2, die {die_area:.3f} um2")
        wrong = [name for name, direction in ports.items() if pins.get(name) != direction]
        extra = sorted(set(pins) - set(ports))
        report(not wrong and not extra,
               f"{corner} model pins: {len(pins)} against {len(ports)} ports, "
               f"{len(wrong)} missing or turned, {len(extra)} extra {' '.join((wrong + extra)[:5])}")


def write_wrapper(path, declarations):
    """One instance of the model with the block's ports."""
    names = [name for _, _, _, name in declarations]
    lines = [f"module mapd_wrapper ({', '.join(names)});"]
    for direction, msb, lsb, name in declarations:
        lines.append(f"  {direction} {f'[{msb}:{lsb}] ' if msb else ''}{name};")
    lines.append(f"  mapd u_mapd ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


def run_session(args, view, corner, netlist, top, libs, lefs, spef):
    """Port slack of one view at one corner, from the router's timer."""
    result = os.path.join(args.work, f"{view}_{corner}.tsv")
    log = os.path.join(args.work, f"{view}_{corner}.log")
    environment = dict(os.environ, CHECK_LEFS=" ".join(lefs), CHECK_LIBS=" ".join(libs),
                       CHECK_NETLIST=netlist, CHECK_TOP=top, CHECK_SPEF=spef, CHECK_CORNER=corner,
                       CHECK_SDC=args.sdc, CHECK_RESULT=result)
    print(f"check-views: timing the {view} view at {corner}, log in {log}", flush=True)
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(args.tool) + [args.session], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
    with open(log) as output:
        warnings = [line.strip() for line in output if re.search(r"warning|error", line, re.I)]
    if status != 0 or warnings or not os.path.exists(result):
        for line in warnings[:10]:
            print(f"check-views:      {line}")
        raise RuntimeError(f"the {view} session at {corner} ended with status {status} and {len(warnings)} warnings")
    slacks = {}
    with open(result) as table:
        for line in table:
            name, direction, setup, hold = line.rstrip("\n").split("\t")
            slacks[name] = (direction, None if setup == "INF" else float(setup), None if hold == "INF" else float(hold))
    return slacks


def check_timing(args, ports, declarations):
    """Step 2: the model against flat timing, port by port."""
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "mapd_wrapper.v")
    write_wrapper(wrapper, declarations)
    clocks = set(args.clocks.split())
    flat_by_corner = {}
    for corner, libs, model, spef in (("ss", args.ss_libs, args.ss_lib, args.ss_spef),
                                      ("ff", args.ff_libs, args.ff_lib, args.ff_spef)):
        libs = libs.split()
        flat = run_session(args, "flat", corner, args.netlist, "mapd", libs, args.lefs.split(), spef)
        flat_by_corner[corner] = flat
        block = run_session(args, "model", corner, wrapper, "mapd_wrapper", libs + [model],
                            args.lefs.split() + [args.lef], "")
        grouped = set()
        for group in GROUPS:
            members = [name for name in ports if fnmatch.fnmatchcase(name, group) and name not in clocks]
            grouped.update(members)
            for index, check in ((1, "setup"), (2, "hold")):
                differences = []
                bad = []
                for name in members:
                    if name not in flat or name not in block:
                        bad.append(f"{name} missing from the {'flat' if name not in flat else 'model'} timing")
                        continue
                    mine, theirs = flat[name][index], block[name][index]
                    if mine is None and theirs is None:
                        continue
                    if mine is None or theirs is None:
                        bad.append(f"{name} is timed in one view only (flat {mine}, model {theirs})")
                        continue
                    differences.append((theirs - mine, name, mine, theirs))
                    if abs(theirs - mine) > SLACK_TOLERANCE_PS:
                        bad.append(f"{name} {check} slack {theirs:.2f} ps in the model, {mine:.2f} ps flat")
                for problem in bad:
                    report(False, f"{corner} {problem}")
                if not differences:
                    report(not bad, f"{corner} {check:5s} {group:11s} no timed port")
                    continue
                widest = max(differences, key=lambda item: abs(item[0]))
                report(not bad, f"{corner} {check:5s} {group:11s} {len(differences):3d} ports, worst flat "
                       f"{min(item[2] for item in differences):8.2f} ps, model {min(item[3] for item in differences):8.2f} ps, "
                       f"widest gap {widest[0]:+.2f} ps at {widest[1]} (within {SLACK_TOLERANCE_PS:g})")
        others = sorted(name for name in ports if name not in grouped and name not in clocks)
        print(f"check-views: {corner} not compared: {' '.join(others)} (no port group; the resets' bound "
              f"of set_max_delay -ignore_clock_latency has no form in the model)", flush=True)
    return flat_by_corner


def check_constraints(args, flat_by_corner):
    """Step 3: the hand-off constraints against the block's own, on the flat block."""
    for corner, flat in flat_by_corner.items():
        path = os.path.join(args.resolved, f"resolve_{args.mode}_{corner}.tsv")
        own = {}
        spread = 0.0
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "clock":
                    spread = max(spread, float(fields[4]) - float(fields[3]))
                elif fields[0] == "port":
                    own[fields[1]] = (fields[2], fields[3], fields[4])
        if not own:
            raise ValueError(f"{path} holds no port slack")
        for direction in ("input", "output"):
            for index, check in ((1, "setup"), (2, "hold")):
                gaps = []
                for name, (kind, setup, hold) in own.items():
                    value = (setup, hold)[index - 1]
                    if kind != direction or name.startswith("rst_") or value == "INF" or flat[name][index] is None:
                        continue
                    gaps.append(float(value) - flat[name][index])
                if not gaps:
                    continue
                low, high = min(gaps), max(gaps)
                if direction == "input":
                    report(max(abs(low), abs(high)) <= ROUNDING_PS,
                           f"{corner} {check:5s} inputs  {len(gaps):3d} ports, hand-off constraints "
                           f"{low:+.2f} to {high:+.2f} ps against the block's own (within {ROUNDING_PS:g})")
                else:
                    report(low >= -ROUNDING_PS and high <= spread + ROUNDING_PS,
                           f"{corner} {check:5s} outputs {len(gaps):3d} ports, hand-off constraints "
                           f"{low:.2f} to {high:.2f} ps tighter than the block's own, the credit of the "
                           f"shared clock path (0 to {spread:.2f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off constraints of the model's mode")
    parser.add_argument("--mode", required=True, help="the model's mode")
    parser.add_argument("--resolved", required=True, help="folder of the port slack under the block's own constraints")
    for corner in ("ss", "ff"):
        parser.add_argument(f"--{corner}-lib", required=True)
        parser.add_argument(f"--{corner}-spef", required=True)
        parser.add_argument(f"--{corner}-libs", required=True, help="the corner's cell and memory libraries")
    parser.add_argument("--lefs", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--clocks", default="clk_core pclk")
    parser.add_argument("--tool", required=True, help="the router's command line")
    parser.add_argument("--session", required=True, help="the timing script")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.layout_def, args.lef, args.sdc, args.ss_lib, args.ff_lib,
                     args.ss_spef, args.ff_spef, args.session):
            if not os.path.isfile(path):
                raise FileNotFoundError(f"{path} is missing")
        ports, declarations = netlist_ports(args.netlist, "mapd")
        print(f"check-views: {len(ports)} ports in {args.netlist}", flush=True)
        die = check_pins(args, ports)
        check_liberty(args, ports, die)
        flat_by_corner = check_timing(args, ports, declarations)
        check_constraints(args, flat_by_corner)
    except (OSError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        report(False, f"the check could not run: {error}")

    if failures:
        print(f"check-views: FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("check-views: PASS")


if __name__ == "__main__":
    main()
