#!/usr/bin/env python3
# Layout targets outside sign-off

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

start = time.time()
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FE": "MY90", "FS": "MX", "FW": "MX90"}
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET",
                  "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unparsed(Exception):
    pass


def say(message):
    print(f"check-targets: [{time.time() - start:5.1f} s] {message}", flush=True)


# Layers, vias and macros from LEF
def read_lef(paths):
    layers, vias, masters = [], {}, {}
    for path in paths:
        kind, name, layer_name = None, None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" and kind is None:
                    kind = "properties"
                elif kind == "properties":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        kind = None
                elif words[0] == "LAYER" and len(words) == 2 and not line.startswith(" ") and kind is None:
                    kind, layer_name = "layer", words[1]
                elif kind == "layer" and words[0] == "TYPE":
                    if words[1] == "ROUTING" and layer_name not in layers:
                        layers.append(layer_name)
                    kind = "layer_done"
                elif kind in ("layer", "layer_done") and words[0] == "END" and words[1:2] == [layer_name]:
                    kind = None
                elif words[0] == "VIA" and kind is None and len(words) >= 2:
                    kind, name = "via", words[1]
                    vias[name] = set()
                elif kind == "via" and words[0] == "LAYER":
                    vias[name].add(words[1].rstrip(";"))
                elif kind == "via" and words[0] == "END" and words[1:2] == [name]:
                    kind = None
                elif words[0] == "MACRO" and kind is None and len(words) == 2:
                    kind, name = "macro", words[1]
                    masters[name] = {"class": None, "size": None}
                elif kind == "macro" and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif kind == "macro" and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif kind == "macro" and words[0] == "END" and words[1:2] == [name]:
                    kind = None
    for name in vias:
        vias[name] &= set(layers)
    return layers, vias, masters


# Statements of a DEF section
def statements(handle, first_line):
    pending = []
    for line in handle:
        if line.startswith("END "):
            if pending:
                raise Unparsed(f"statement cut off at '{line.strip()}'")
            return
        pending.extend(line.split())
        if pending and pending[-1] == ";":
            yield pending[:-1]
            pending = []
        elif pending and pending[-1].endswith(";") and pending[0] == "-":
            pending[-1] = pending[-1][:-1]
            yield pending
            pending = []
    raise Unparsed(f"section from '{first_line}' never ends")


# Routing of the regular nets by layer
class Routing:

    def __init__(self, layers, vias):
        self.layers = layers
        self.vias = vias
        self.wires = {}
        self.patches = {}
        self.via_landings = {}
        self.via_names = {}

    def count(self, table, layer):
        table[layer] = table.get(layer, 0) + 1

    def element(self, tokens, net):
        layer = tokens[0]
        if layer not in self.layers:
            raise Unparsed(f"net {net}: unknown layer {layer}")
        index, points = 1, 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                if end - index not in (3, 4):
                    raise Unparsed(f"net {net}: point {' '.join(tokens[index:end + 1])}")
                points += 1
                if points >= 2:
                    self.count(self.wires, layer)
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise Unparsed(f"net {net}: patch {' '.join(tokens[index:index + 7])}")
                self.count(self.patches, layer)
                index += 7
            elif token == "VIRTUAL":
                index += 4
                points = 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token == "+" and tokens[index + 1] == "SHAPE":
                index += 3
            elif re.fullmatch(r"-?\d+", token) and index == 1:
                index += 1
            elif token in self.vias:
                metals = self.vias[token]
                if layer not in metals or len(metals) != 2:
                    raise Unparsed(f"net {net}: via {token} placed on {layer} joins {sorted(metals)}")
                for metal in metals:
                    self.count(self.via_landings, metal)
                self.count(self.via_names, token)
                layer = (metals - {layer}).pop()
                points = 1
                index += 1
            else:
                raise Unparsed(f"net {net}: unknown routing token '{token}'")

    def net(self, tokens):
        name = tokens[1]
        index, element = 2, None
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following in ROUTING_STARTS:
                if element:
                    self.element(element, name)
                element = []
                index += 2
                continue
            if token == "+" and following in NET_ATTRIBUTES:
                if element:
                    self.element(element, name)
                element = None
                index += 2
                continue
            if token == "NEW" and element is not None:
                if element:
                    self.element(element, name)
                element = []
                index += 1
                continue
            if element is not None:
                element.append(token)
            index += 1
        if element:
            self.element(element, name)


# Final layout
def read_def(path, layers, vias, masters):
    result = {"die": None, "dbu": None, "macros": [], "pin_layers": {}, "special_signal_nets": [],
              "unknown_masters": set(), "spare_groups": [], "cell_places": [], "spare_cells": {}}
    routing = Routing(layers, dict(vias))
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                result["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                if len(numbers) not in (4, 8) or len(set(xs)) != 2 or len(set(ys)) != 2:
                    raise Unparsed(f"die area is not a rectangle: {line.strip()}")
                result["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "VIAS":
                for tokens in statements(handle, line.strip()):
                    name = tokens[1]
                    metals = set()
                    for position, token in enumerate(tokens):
                        if token == "LAYERS":
                            metals.update(tokens[position + 1:position + 4])
                        elif token == "RECT":
                            metals.add(tokens[position + 1])
                    routing.vias[name] = metals & set(layers)
            elif words[0] == "COMPONENTS":
                for tokens in statements(handle, line.strip()):
                    name, master = tokens[1], tokens[2]
                    if master not in masters:
                        result["unknown_masters"].add(master)
                        continue
                    if masters[master]["class"] != "BLOCK":
                        if "PLACED" in tokens or "FIXED" in tokens:
                            at = tokens.index("PLACED" if "PLACED" in tokens else "FIXED")
                            place = (int(tokens[at + 2]), int(tokens[at + 3]))
                            clean = name.replace("\\", "")
                            if clean.startswith("spare_") and master.startswith("TIELO"):
                                result["spare_groups"].append((clean[:-len("_tie")], place))
                            elif clean.startswith("spare_"):
                                result["spare_cells"][clean] = (master, place)
                            elif not master.startswith(PHYSICAL_ONLY):
                                result["cell_places"].append(place)
                        continue
                    status = next((token for token in tokens if token in ("PLACED", "FIXED", "COVER")), None)
                    if status:
                        at = tokens.index(status)
                        orientation = tokens[at + 5]
                    else:
                        orientation = "unplaced"
                    result["macros"].append((name.replace("\\", ""), master, orientation))
            elif words[0] == "PINS":
                for tokens in statements(handle, line.strip()):
                    if "SPECIAL" in tokens or "POWER" in tokens or "GROUND" in tokens:
                        continue
                    for position, token in enumerate(tokens):
                        if token == "LAYER":
                            layer = tokens[position + 1]
                            result["pin_layers"][layer] = result["pin_layers"].get(layer, 0) + 1
            elif words[0] == "SPECIALNETS":
                for tokens in statements(handle, line.strip()):
                    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "none"
                    if use not in ("POWER", "GROUND"):
                        result["special_signal_nets"].append(tokens[1])
            elif words[0] == "NETS":
                for tokens in statements(handle, line.strip()):
                    routing.net(tokens)
    result["routing"] = routing
    return result


def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    cells, names = {}, {"hold": 0, "spare": 0}
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
                name = match.group(2).lstrip("\\")
                if name.startswith("hold"):
                    names["hold"] += 1
                elif name.startswith("spare_"):
                    names["spare"] += 1
    return cells, names


# Spare cells that a change has taken: a gate whose output drives a net, or a
# flip-flop whose D input has left its group's tie net
def read_spare_use(path):
    text = open(path).read()
    used = set()
    for match in re.finditer(r"^\s*(\w+)\s+\\?(spare_\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*\\?([^()\s]*)\s*\)", body))
        group = re.sub(r"_[a-z]+_\d+$", "", name)
        if master.startswith("SDF"):
            if pins.get("D", f"{group}_low") != f"{group}_low":
                used.add(name)
        elif master.startswith("TIE"):
            continue
        elif "Y" in pins or any(net != f"{group}_low" for net in pins.values()):
            used.add(name)
    return used


# Instances with their masters and pin nets, a bus's bits named pin[index]
def read_instances(path):
    text = open(path).read()
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)", body):
            if value.startswith("{"):
                for index, net in enumerate(reversed([net.strip() for net in value[1:-1].split(",")])):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = value
        found.append((name.lstrip("\\"), master, pins))
    return found


# Kind of a standard cell, by its name and master
def cell_kind(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith(("SDF", "DFF")):
        return "flip-flops"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if master.startswith("INV"):
        return "inverters"
    return "other logic and buffers"


# Unit of an instance, by its name
def cell_unit(name):
    match = re.match(r"(u_lane\[\d\]|u_lms|u_ici|u_cornerturn|u_frontend|u_regs)[./]", name)
    return match.group(1).replace("u_lane[", "lane ").replace("]", "") if match else "top and repair"


# Floorplan area query
def floorplan_area(database, tool):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_targets.tcl")
    command = [tool, "-exit", "-no_init", "-no_splash", script]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600,
                            env=dict(os.environ, FLOORPLAN_DB=database))
    core, classes, done = None, {}, False
    for line in result.stdout.splitlines():
        if not line.startswith("area:"):
            continue
        words = line.split()
        if words[1] == "core" and len(words) == 4:
            core = (float(words[2]), float(words[3]))
        elif words[1] == "class" and len(words) == 5:
            classes[words[2]] = (int(words[3]), float(words[4]))
        elif words[1] == "done":
            done = True
        else:
            raise Unparsed(f"floorplan query: {line}")
    if result.returncode != 0 or not done or core is None:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise Unparsed(f"floorplan query failed (exit {result.returncode}):\n{tail}")
    return core, classes


def main():
    parser = argparse.ArgumentParser(description="Check the layout targets that sign-off does not measure")
    parser.add_argument("--floorplan-db", default="build/flow/results/asap7/mapd/base/2_floorplan.odb")
    parser.add_argument("--db-tool", default="openroad", help="program that reads the floorplan database")
    parser.add_argument("--netlist", default="build/final/mapd.v")
    parser.add_argument("--def", dest="layout", default="build/final/mapd.def")
    parser.add_argument("--utilization", type=float, required=True, help="the plan's utilization at the floorplan, in %%")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    parser.add_argument("--lowest-layer", default="M2")
    parser.add_argument("--highest-layer", default="M7")
    parser.add_argument("--macros", type=int, default=9)
    parser.add_argument("--orientations", default="R0,MY")
    parser.add_argument("--hold-buffers", type=int, default=8000)
    parser.add_argument("--spare-reach", type=float, default=25.0, help="largest distance of a cell to a spare group, um")
    parser.add_argument("--spare-groups", type=int, default=60)
    arguments = parser.parse_args()
    rows = []
    names = None
    total = 0

    def row(target, limit, measured, good):
        rows.append((target, limit, measured, "PASS" if good else "FAIL"))

    flow_home = os.environ.get("FLOW_HOME", "")
    lef_folder = os.path.join(flow_home, "platforms/asap7/lef")
    lefs = [os.path.join(lef_folder, name) for name in
            ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeregfile_64x64.lef"]]
    missing = [path for path in lefs if not os.path.isfile(path)]
    layers, vias, masters = read_lef([path for path in lefs if path not in missing])
    if missing:
        say(f"missing LEF: {' '.join(missing)}")

    # Utilization at floorplan
    # The outline is given, so the floorplan must fill it within a point of
    # the plan's figure.
    target = "utilization at floorplan, against the plan"
    limit = f"{arguments.utilization:g} % +/- {arguments.utilization_tolerance:g}"
    try:
        if not os.path.isfile(arguments.floorplan_db):
            raise Unparsed(f"missing {arguments.floorplan_db}")
        if not shutil.which(arguments.db_tool):
            raise Unparsed(f"no program {arguments.db_tool}")
        say(f"reading {arguments.floorplan_db}")
        core, classes = floorplan_area(arguments.floorplan_db, arguments.db_tool)
        core_area = core[0] * core[1]
        if core_area <= 0:
            raise Unparsed("the floorplan has no core area")
        used = sum(area for _, area in classes.values())
        for kind, (count, area) in sorted(classes.items()):
            say(f"  {kind:<14} {count:>7} instances {area:>10.1f} um2 {100 * area / core_area:6.2f} %")
        utilization = 100 * used / core_area
        say(f"  core {core[0]:.2f} x {core[1]:.2f} um = {core_area:.1f} um2, instances {used:.1f} um2")
        row(target, limit, f"{utilization:.2f} %",
            abs(utilization - arguments.utilization) <= arguments.utilization_tolerance)
    except (Unparsed, OSError, subprocess.TimeoutExpired, ValueError) as error:
        say(f"utilization: {error}")
        row(target, limit, "not measured", False)

    # SLVT share of the final netlist
    target = "SLVT share of standard cells"
    limit = f"<= {arguments.slvt_limit:g} %"
    try:
        if not os.path.isfile(arguments.netlist):
            raise Unparsed(f"missing {arguments.netlist}")
        say(f"reading {arguments.netlist}")
        cells, names = read_netlist(arguments.netlist)
        by_vt, physical, other = {"R": 0, "L": 0, "SL": 0}, 0, {}
        for cell, count in cells.items():
            match = STANDARD_CELL.search(cell)
            if match and cell.startswith(PHYSICAL_ONLY):
                physical += count
            elif match:
                by_vt[match.group(1)] += count
            else:
                other[cell] = count
        unknown = {cell: count for cell, count in other.items() if masters.get(cell, {}).get("class") != "BLOCK"}
        if unknown:
            raise Unparsed(f"instances of unknown cells: {' '.join(sorted(unknown))}")
        total = sum(by_vt.values())
        if total == 0:
            raise Unparsed("no standard cells in the netlist")
        say(f"  standard cells {total}: RVT {by_vt['R']}, LVT {by_vt['L']}, SLVT {by_vt['SL']}; "
            f"left out: {sum(other.values())} macros, {physical} physical-only cells")
        share = 100 * by_vt["SL"] / total
        row(target, limit, f"{share:.2f} % ({by_vt['SL']} of {total})", share <= arguments.slvt_limit)
    except (Unparsed, OSError) as error:
        say(f"SLVT share: {error}")
        row(target, limit, "not measured", False)

    # Hold buffers and spare cells of the final netlist
    # Hold repair names its buffers hold*, and the spare cells are spare_*.
    target = "hold buffers"
    limit = f"<= {arguments.hold_buffers}"
    if names is None:
        row(target, limit, "not measured", False)
    else:
        taken = len(read_spare_use(arguments.netlist))
        function = total - names["spare"] + taken
        say(f"  cells of the function {function}, hold buffers among them {names['hold']}, "
            f"spare cells {names['spare']} ({taken} taken by a change)")
        row(target, limit, f"{names['hold']} of {function} function cells ({100 * names['hold'] / function:.1f} %)",
            names["hold"] <= arguments.hold_buffers)

    # Cells by kind, unit and threshold voltage
    try:
        if names is None:
            raise Unparsed("no netlist read")
        instances = read_instances(arguments.netlist)
        by_kind, by_unit = {}, {}
        for name, master, pins in instances:
            match = STANDARD_CELL.search(master)
            if not match or master.startswith(PHYSICAL_ONLY):
                continue
            for table, key in ((by_kind, cell_kind(name, master)), (by_unit, cell_unit(name))):
                table.setdefault(key, {"R": 0, "L": 0, "SL": 0})[match.group(1)] += 1
        for title, table in (("kind", by_kind), ("unit", by_unit)):
            say(f"  cells by {title} and threshold voltage")
            say(f"    {title:<24} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'LVT %':>6} {'SLVT %':>6}")
            for key in sorted(table):
                counts = table[key]
                count = sum(counts.values())
                say(f"    {key:<24} {count:>7} {counts['R']:>7} {counts['L']:>7} {counts['SL']:>7} "
                    f"{100 * counts['L'] / count:>6.1f} {100 * counts['SL'] / count:>6.1f}")
    except (Unparsed, OSError) as error:
        say(f"cells by threshold voltage: {error}")
        row("cells by threshold voltage", "reported", "not read", False)

    # Final layout: outline, routing layers and macros
    layout = None
    try:
        if not os.path.isfile(arguments.layout):
            raise Unparsed(f"missing {arguments.layout}")
        if missing:
            raise Unparsed("LEF files are missing")
        say(f"reading {arguments.layout}")
        layout = read_def(arguments.layout, layers, vias, masters)
        if layout["die"] is None or not layout["dbu"]:
            raise Unparsed("no DIEAREA or UNITS in the layout")
        if layout["unknown_masters"]:
            raise Unparsed(f"cells without LEF: {' '.join(sorted(layout['unknown_masters']))[:200]}")
    except (Unparsed, OSError, IndexError, ValueError) as error:
        say(f"layout: {error}")
        layout = None

    target = "outline"
    limit = f"{arguments.aspect:g}:1 +- {arguments.aspect_tolerance:g}, long edge south"
    if layout:
        x0, y0, x1, y1 = layout["die"]
        width, height = (x1 - x0) / layout["dbu"], (y1 - y0) / layout["dbu"]
        ratio = width / height if height > 0 else 0.0
        row(target, limit, f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1",
            width > height and abs(ratio - arguments.aspect) <= arguments.aspect_tolerance)
    else:
        row(target, limit, "not measured", False)

    target = "signal routing layers"
    limit = f"{arguments.lowest_layer}..{arguments.highest_layer}, M1 only under vias"
    if layout:
        routing = layout["routing"]
        lowest, highest = layers.index(arguments.lowest_layer), layers.index(arguments.highest_layer)
        allowed = set(layers[lowest:highest + 1])
        for layer in layers:
            if any(layer in table for table in (routing.wires, routing.patches, routing.via_landings)):
                say(f"  {layer:<4} wires {routing.wires.get(layer, 0):>7} patches {routing.patches.get(layer, 0):>6} "
                    f"via landings {routing.via_landings.get(layer, 0):>7}")
        say(f"  signal pins on {', '.join(f'{k} ({v})' for k, v in sorted(layout['pin_layers'].items()))}")
        wire_layers = set(routing.wires) | set(routing.patches)
        # A via from M1 lands on the cell pin, which is where the router reaches it
        via_layers = set(routing.via_landings) - set(layers[lowest - 1:lowest])
        bad = sorted((wire_layers | via_layers | set(layout["pin_layers"])) - allowed, key=layers.index)
        if layout["special_signal_nets"]:
            say(f"  signal nets among the special nets: {' '.join(layout['special_signal_nets'][:5])}")
        used = sorted(wire_layers, key=layers.index)
        measured = f"wires on {used[0]}..{used[-1]}" if used else "no wires"
        if bad:
            measured += f", outside: {' '.join(bad)}"
        row(target, limit, measured, not bad and bool(used) and not layout["special_signal_nets"])
    else:
        row(target, limit, "not measured", False)

    target = "macros"
    wanted = arguments.orientations.split(",")
    limit = f"{arguments.macros}, {'/'.join(wanted)}"
    if layout:
        orientations = {}
        for name, master, orientation in layout["macros"]:
            named = ORIENTATIONS.get(orientation, orientation)
            say(f"  {name:<36} {master:<18} {orientation:<3} ({named})")
            orientations[named] = orientations.get(named, 0) + 1
        counts = ", ".join(f"{count} {name}" for name, count in sorted(orientations.items()))
        row(target, limit, f"{len(layout['macros'])} ({counts})",
            len(layout["macros"]) == arguments.macros and set(orientations) <= set(wanted))
    else:
        row(target, limit, "not measured", False)

    target = "spare groups"
    limit = f"{arguments.spare_groups}, every cell within {arguments.spare_reach:g} um of one"
    if layout and layout["spare_groups"] and layout["cell_places"]:
        dbu = layout["dbu"]
        groups = [place for _, place in layout["spare_groups"]]

        # Spares that a change has taken count as cells of the function
        used = read_spare_use(arguments.netlist) if os.path.isfile(arguments.netlist) else set()
        places = list(layout["cell_places"]) + [place for name, (_, place) in layout["spare_cells"].items() if name in used]
        kinds = sorted({master for master, _ in layout["spare_cells"].values()})
        for kind in kinds:
            cells = [(name, place) for name, (master, place) in layout["spare_cells"].items() if master == kind]
            free_groups = {re.sub(r"_[a-z]+_\d+$", "", name) for name, _ in cells if name not in used}
            free_places = [place for name, place in layout["spare_groups"] if name in free_groups]
            reach = max((min(((x - gx) ** 2 + (y - gy) ** 2) for gx, gy in free_places) ** 0.5 / dbu
                         for x, y in places), default=float("inf")) if free_places else float("inf")
            taken = sum(1 for name, _ in cells if name in used)
            say(f"  {kind:<22} used {taken:>3}, left {len(cells) - taken:>3}, in {len(free_groups)} groups; "
                f"farthest cell from a group with one left {reach:.1f} um")
        farthest, far_place = 0.0, None
        for x, y in places:
            nearest = min(((x - gx) ** 2 + (y - gy) ** 2) for gx, gy in groups) ** 0.5 / dbu
            if nearest > farthest:
                farthest, far_place = nearest, (x / dbu, y / dbu)
        say(f"  {len(groups)} spare groups, {len(layout['cell_places'])} cells, the farthest at "
            f"({far_place[0]:.1f}, {far_place[1]:.1f}) um, {farthest:.1f} um from a group")
        row(target, limit, f"{len(groups)}, farthest cell {farthest:.1f} um, {len(used)} spares taken",
            len(groups) == arguments.spare_groups and farthest <= arguments.spare_reach)
    else:
        row(target, limit, "not measured", False)

    # Table
    widths = [max(len(str(entry[column])) for entry in rows + [("target", "limit", "measured", "result")])
              for column in range(4)]
    print()
    for entry in [("target", "limit", "measured", "result")] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(entry, widths)).rstrip())
    print()
    failed = [entry[0] for entry in rows if entry[3] != "PASS"]
    if failed:
        print(f"check-targets: FAIL ({', '.join(failed)})")
        sys.exit(1)
    print(f"check-targets: PASS ({len(rows)} targets)")


if __name__ == "__main__":
    main()
