#!/usr/bin/env python3
# Layout measurement tables

import argparse
import bisect
import csv
import json
import math
import os
import re
import statistics
import sys
import time

start = time.time()
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROUTING = ["M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = ["lane0", "lane1", "lane2", "lane3", "lms", "ici", "cornerturn", "frontend", "regs", "top"]
RESERVE = "M2:0.10,M3:0.25,M4:0.10,M5:0.25,M6:0.0,M7:0.25"
PROGRAM = "measure-layout"
report = []


def say(message):
    print(f"{PROGRAM}: [{time.time() - start:5.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def read_tsv(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def median(values):
    return statistics.median(values) if values else math.nan


def shown(value, digits=1):
    if isinstance(value, str):
        return value
    if value is None or (isinstance(value, float) and math.isnan(value)):
        return "-"
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


# Print a table and keep it for the report
def table(title, header, rows, notes=()):
    text_rows = [[str(item) for item in row] for row in rows]
    widths = [max(len(header[index]), *(len(row[index]) for row in text_rows)) if text_rows else len(header[index])
              for index in range(len(header))]
    lines = [title, "=" * len(title)]
    for note in notes:
        lines.append(note)
    if notes:
        lines.append("")
    lines.append("  ".join(name.ljust(widths[index]) if index == 0 else name.rjust(widths[index])
                           for index, name in enumerate(header)))
    lines.append("  ".join("-" * width for width in widths))
    for row in text_rows:
        lines.append("  ".join(item.ljust(widths[index]) if index == 0 else item.rjust(widths[index])
                               for index, item in enumerate(row)))
    lines.append("")
    text = "\n".join(lines)
    print(text, flush=True)
    report.append(text)


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


# Unit and class of a cell by its name and master
def unit_of(name):
    lane = re.match(r"u_lane\[(\d)\]\.", name)
    if lane:
        return f"lane{lane.group(1)}"
    for prefix, unit in (("u_lms.", "lms"), ("u_ici.", "ici"), ("u_cornerturn.", "cornerturn"),
                         ("u_frontend.", "frontend"), ("u_regs.", "regs")):
        if name.startswith(prefix):
            return unit
    return "top"


def class_of(row):
    name, master = row["name"], row["master"]
    if row["type"] == "BLOCK":
        return "macro"
    if master.startswith("FILLER"):
        return "filler"
    if master.startswith("DECAP"):
        return "decap"
    if row["type"] == "CORE_WELLTAP":
        return "tap"
    if "spare" in name:
        return "spare"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "cts")):
        return "clock"
    if re.match(r"(rebuffer|remap|load_slew|port_buffer|input|output|scan_out_buffer_?)\d", name):
        return "repair"
    return "logic"


CLASS_NAMES = {
    "hold": "hold buffers",
    "clock": "clock tree buffers",
    "repair": "repair and ECO cells",
    "spare": "spare cells",
}
CLASS_NOTES = ["Classes by name: hold buffers hold*, clock tree buffers clkbuf* and cts*, spare cells *spare*,",
               "repair and ECO cells rebuffer*, remap*, load_slew*, port_buffer*, input*, output*, scan_out_buffer*."]


def load_cells(work):
    cells = read_tsv(os.path.join(work, "cells.tsv"))
    for row in cells:
        row["area"] = float(row["area"])
        for key in ("x0", "y0", "x1", "y1"):
            row[key] = float(row[key])
        row["class"] = class_of(row)
        row["unit"] = unit_of(row["name"])
        row["flop"] = row["sequential"] == "1" and not row["master"].startswith("ICG")
        row["gate"] = row["master"].startswith("ICG")
    return cells


def load_regions(work):
    regions = {}
    for row in read_tsv(os.path.join(work, "regions.tsv")):
        regions.setdefault(row["name"], []).append(tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
    for name in ("(core)", "(die)"):
        if name not in regions:
            fail(f"regions.tsv has no {name} row")
    return regions


# Cell area by unit, region and class
def cell_tables(cells, regions):
    standard = [row for row in cells if row["class"] not in ("macro", "filler", "decap", "tap")]
    total_area = sum(row["area"] for row in standard)
    rows = []
    for unit in UNITS:
        members = [row for row in standard if row["class"] == "logic" and row["unit"] == unit]
        flops = [row for row in members if row["flop"]]
        gates = [row for row in members if row["gate"]]
        area = sum(row["area"] for row in members)
        rows.append([unit, len(members), shown(area), len(flops), shown(sum(row["area"] for row in flops)), len(gates),
                     shown(100 * area / total_area)])
    for kind in ("hold", "clock", "repair", "spare"):
        members = [row for row in standard if row["class"] == kind]
        area = sum(row["area"] for row in members)
        rows.append([CLASS_NAMES[kind], len(members), shown(area), sum(row["flop"] for row in members),
                     shown(sum(row["area"] for row in members if row["flop"])), sum(row["gate"] for row in members),
                     shown(100 * area / total_area)])
    rows.append(["all standard cells", len(standard), shown(total_area), sum(row["flop"] for row in standard),
                 shown(sum(row["area"] for row in standard if row["flop"])), sum(row["gate"] for row in standard), "100.0"])
    for kind, label in (("tap", "tap and edge cells (not in the total)"), ("decap", "decap cells (not in the total)"),
                        ("filler", "filler cells (not in the total)")):
        members = [row for row in cells if row["class"] == kind]
        rows.append([label, len(members), shown(sum(row["area"] for row in members)), "-", "-", "-", "-"])
    macros = [row for row in cells if row["class"] == "macro"]
    rows.append(["macros (not in the total)", len(macros), shown(sum(row["area"] for row in macros)), "-", "-", "-", "-"])
    table("1a. Cell area by unit", ["unit or class", "cells", "area um2", "flops", "flop area", "clock gates", "% of std"],
          rows, ["Units by instance name (u_lane[n], u_lms incl. u_lms.u_table logic, u_ici, u_cornerturn,",
                 "u_frontend, u_regs, anything else is top). Buffers and ECO cells with names of their own are",
                 "kept apart from the units. Flops exclude clock gates (ICG*). Areas are LEF master areas."]
          + CLASS_NOTES)

    # Regions and the centre between the lanes
    macro_boxes = [(row["x0"], row["y0"], row["x1"], row["y1"]) for row in macros]
    lane_boxes = [regions[name][0] for name in ("lane0", "lane1", "lane2", "lane3") if name in regions]
    if len(lane_boxes) != 4:
        fail("the DEF does not hold the four lane regions")
    centre = (max(lane_boxes[0][2], lane_boxes[1][2]), min(box[1] for box in lane_boxes),
              min(lane_boxes[2][0], lane_boxes[3][0]), max(box[3] for box in lane_boxes))
    areas = [(name, boxes[0], name) for name, boxes in regions.items() if not name.startswith("(")]
    areas.append(("centre (between lanes, no region)", centre, None))
    areas.append(("core", regions["(core)"][0], None))
    rows = []
    for name, box, group in areas:
        x0, y0, x1, y1 = box
        box_area = (x1 - x0) * (y1 - y0)
        macro_area = sum(overlap(x0, x1, m[0], m[2]) * overlap(y0, y1, m[1], m[3]) for m in macro_boxes)
        free = box_area - macro_area
        inside = [row for row in standard
                  if x0 <= (row["x0"] + row["x1"]) / 2 < x1 and y0 <= (row["y0"] + row["y1"]) / 2 < y1]
        inside_area = sum(row["area"] for row in inside)
        physical = sum(row["area"] for row in cells if row["class"] in ("tap", "decap")
                       and x0 <= (row["x0"] + row["x1"]) / 2 < x1 and y0 <= (row["y0"] + row["y1"]) / 2 < y1)
        if group:
            members = [row for row in standard if row["group"] == group]
            group_area = sum(row["area"] for row in members)
            group_cells, group_text, density = len(members), shown(group_area), shown(100 * group_area / free)
        else:
            group_cells, group_text, density = "-", "-", "-"
        rows.append([name, f"({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f})", shown(box_area), shown(macro_area),
                     group_cells, group_text, density, len(inside), shown(inside_area), shown(100 * inside_area / free),
                     shown(physical)])
    outside = [row for row in standard if row["group"] == "-"]
    rows.append(["outside every region", "-", "-", "-", len(outside), shown(sum(row["area"] for row in outside)),
                 "-", "-", "-", "-", "-"])
    table("1b. Regions (DEF REGIONS and GROUPS)",
          ["region", "box um", "area um2", "macros um2", "members", "member area", "member %",
           "cells inside", "area inside", "inside %", "taps+decaps"],
          rows, ["member %: standard-cell area of the group over the region's area less the macro area in it.",
                 "cells inside / inside %: every standard cell whose centre lies in the box, member or not.",
                 "Standard cells exclude macros, fillers, decaps and taps. The centre box spans the gap",
                 "between the lane regions over the lanes' height."])

    rows = []
    for unit in UNITS:
        members = [row for row in outside if row["class"] == "logic" and row["unit"] == unit]
        if members:
            rows.append([unit, len(members), shown(sum(row["area"] for row in members))])
    for kind in ("hold", "clock", "repair", "spare"):
        members = [row for row in outside if row["class"] == kind]
        rows.append([CLASS_NAMES[kind], len(members), shown(sum(row["area"] for row in members))])
    rows.append(["total", len(outside), shown(sum(row["area"] for row in outside))])
    table("1c. Standard cells outside every region", ["unit or class", "cells", "area um2"], rows, CLASS_NOTES)

    rows = []
    for row in sorted(macros, key=lambda item: item["name"]):
        rows.append([row["name"], row["master"], f"{row['x1'] - row['x0']:.2f} x {row['y1'] - row['y0']:.2f}",
                     shown(row["area"]), f"({row['x0']:.2f}, {row['y0']:.2f})", row["group"]])
    rows.append(["total", "", "", shown(sum(row["area"] for row in macros)), "", ""])
    table("1d. Macros", ["instance", "master", "size um", "area um2", "origin um", "group"], rows)
    return macros, centre


# Wire length by layer from the routed DEF
def load_nets(work):
    nets = read_tsv(os.path.join(work, "nets.tsv"))
    cuts = [key for key in nets[0] if re.fullmatch(r"V\d+", key)]
    for row in nets:
        row["lengths"] = {layer: float(row[layer]) for layer in LAYERS}
        row["vias"] = {cut: int(row[cut]) for cut in cuts}
        row["routed"] = sum(row["lengths"].values())
    return nets, cuts


def wire_tables(nets, cuts):
    classes = {"signal": [row for row in nets if row["use"] != "CLOCK"],
               "clock": [row for row in nets if row["use"] == "CLOCK"]}
    totals = {name: {layer: sum(row["lengths"][layer] for row in members) for layer in LAYERS}
              for name, members in classes.items()}
    grand = sum(sum(values.values()) for values in totals.values())
    rows = []
    for layer in LAYERS:
        both = totals["signal"][layer] + totals["clock"][layer]
        rows.append([layer, shown(totals["signal"][layer], 0), shown(totals["clock"][layer], 0), shown(both, 0),
                     shown(100 * both / grand)])
    rows.append(["total", shown(sum(totals["signal"].values()), 0), shown(sum(totals["clock"].values()), 0),
                 shown(grand, 0), "100.0"])
    routed = {name: sum(1 for row in members if row["routed"] > 0) for name, members in classes.items()}
    table("2a. Routed wire length by layer (um)", ["layer", "signal", "clock", "total", "% of total"], rows,
          [f"Centre lines of the final DEF's routed wires, patches left out. Clock nets are the DEF's USE CLOCK",
           f"nets ({len(classes['clock'])} nets, {routed['clock']} routed), signal nets all others "
           f"({len(classes['signal'])} nets, {routed['signal']} routed); supply nets are excluded."])
    rows = []
    for cut in cuts:
        signal = sum(row["vias"][cut] for row in classes["signal"])
        clock = sum(row["vias"][cut] for row in classes["clock"])
        if signal or clock:
            rows.append([cut, signal, clock, signal + clock])
    table("2b. Vias by cut layer", ["cut", "signal", "clock", "total"], rows)


# Tracks, gcells and the shapes that block them
class Grid:
    def __init__(self, work):
        self.layers = {}
        axes = {}
        for row in read_tsv(os.path.join(work, "tracks.tsv")):
            values = [int(value) for value in row["coordinates"].split(",") if value != ""]
            if row["layer"].startswith("("):
                axes[(row["layer"], row["axis"])] = values
                continue
            layer = self.layers.setdefault(row["layer"], {"direction": row["direction"], "pitch": int(row["pitch"]),
                                                          "width": int(row["width"]), "spacing": int(row["spacing"])})
            layer[row["axis"]] = sorted(values)
        for key in (("(die)", "x"), ("(die)", "y"), ("(gcell)", "x"), ("(gcell)", "y")):
            if key not in axes:
                fail(f"tracks.tsv has no {key[0]} {key[1]} row")
        self.edges = {}
        for axis in ("x", "y"):
            edges = sorted(axes[("(gcell)", axis)])
            die_low, die_high = axes[("(die)", axis)]
            if edges[0] != die_low:
                edges.insert(0, die_low)
            if edges[-1] < die_high:
                edges.append(die_high)
            self.edges[axis] = edges
        self.columns = len(self.edges["x"]) - 1
        self.rows = len(self.edges["y"]) - 1
        self.supply = {}
        for name in ROUTING:
            if name not in self.layers:
                fail(f"no tracks on {name}")
            info = self.layers[name]
            if info["direction"] not in ("HORIZONTAL", "VERTICAL"):
                fail(f"{name} has no preferred direction")
            across = "y" if info["direction"] == "HORIZONTAL" else "x"
            info["tracks"] = info[across]
            info["across"] = across
            info["along"] = "x" if across == "y" else "y"
            edges = self.edges[across]
            counts = [bisect.bisect_left(info["tracks"], edges[index + 1]) - bisect.bisect_left(info["tracks"], edges[index])
                      for index in range(len(edges) - 1)]
            supply = [0.0] * (self.columns * self.rows)
            for column in range(self.columns):
                for row in range(self.rows):
                    supply[column + row * self.columns] = counts[row] if across == "y" else counts[column]
            self.supply[name] = supply
            info["raw"] = sum(supply)

    # Supply less the reserve, as tracks per gcell
    def usable(self, name, reserve):
        return [max(0.0, value) * (1 - reserve[name]) for value in self.supply[name]]

    # Gcells whose centre lies in a box in um and outside its hole
    def members(self, box, hole=None):
        dbu = 1000.0
        found = []
        for column in range(self.columns):
            x = (self.edges["x"][column] + self.edges["x"][column + 1]) / 2 / dbu
            if not box[0] <= x < box[2]:
                continue
            for row in range(self.rows):
                y = (self.edges["y"][row] + self.edges["y"][row + 1]) / 2 / dbu
                if not box[1] <= y < box[3]:
                    continue
                if hole and hole[0] <= x < hole[2] and hole[1] <= y < hole[3]:
                    continue
                found.append(column + row * self.columns)
        return found

    def index(self, axis, value):
        position = bisect.bisect_right(self.edges[axis], value) - 1
        return min(max(position, 0), len(self.edges[axis]) - 2)

    def gcell(self, layer, along_index, across_index):
        if self.layers[layer]["along"] == "x":
            return along_index + across_index * self.columns
        return across_index + along_index * self.columns

    # Take the tracks that each shape covers off the supply
    # A track is lost over the length of a shape where a minimum-width wire
    # on it would come closer than the minimum spacing, in proportion to the
    # length of the gcell that the shape covers.
    def block(self, shapes):
        for name in ROUTING:
            info = self.layers[name]
            blocked = {}
            tracks = info["tracks"]
            along, across = info["along"], info["across"]
            edges = self.edges[along]
            reach = info["width"] / 2 + info["spacing"]
            for x0, y0, x1, y1 in shapes.get(name, ()):
                low_across, high_across = (y0, y1) if across == "y" else (x0, x1)
                low_along, high_along = (x0, x1) if along == "x" else (y0, y1)
                first = bisect.bisect_right(tracks, low_across - reach)
                last = bisect.bisect_left(tracks, high_across + reach)
                start_along = max(low_along - reach, edges[0])
                end_along = min(high_along + reach, edges[-1])
                if end_along <= start_along:
                    continue
                first_cell = self.index(along, start_along)
                last_cell = self.index(along, end_along - 1)
                for track in range(first, last):
                    for position in range(first_cell, last_cell + 1):
                        length = overlap(start_along, end_along, edges[position], edges[position + 1])
                        if length > 0:
                            key = (track, position)
                            blocked[key] = blocked.get(key, 0.0) + length
            supply = self.supply[name]
            across_edges = self.edges[across]
            for (track, position), length in blocked.items():
                gcell_length = edges[position + 1] - edges[position]
                across_index = bisect.bisect_right(across_edges, tracks[track]) - 1
                if 0 <= across_index < len(across_edges) - 1:
                    supply[self.gcell(name, position, across_index)] -= min(1.0, length / gcell_length)
            info["blocked"] = info["raw"] - sum(supply)


def load_shapes(work):
    shapes = {}
    sources = {}
    for row in read_tsv(os.path.join(work, "obstructions.tsv")):
        if row["layer"] not in ROUTING:
            continue
        shapes.setdefault(row["layer"], []).append(tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1")))
        sources[row["source"]] = sources.get(row["source"], 0) + 1
    return shapes, sources


# Demand from the global route guides
# A guide box that spans two or more gcells along the layer's preferred
# direction counts one track in every gcell it covers, once per net. Boxes of
# one gcell are pin access and via stacks, and are counted apart.
def guide_demand(path, grid):
    demand = {name: [0] * (grid.columns * grid.rows) for name in ROUTING}
    access = {name: 0 for name in ROUTING}
    wrong_way = {name: 0 for name in ROUTING}
    nets = 0

    def finish(owned):
        for name, cells in owned.items():
            layer = demand[name]
            for index in cells:
                layer[index] += 1

    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty guide file {path}")
    with open(path) as handle:
        state = "name"
        owned = {}
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if state == "name":
                if len(fields) != 1 or fields[0] in ("(", ")"):
                    fail(f"{path}:{number}: expected a net name, found '{line.strip()}'")
                state = "open"
            elif state == "open":
                if fields != ["("]:
                    fail(f"{path}:{number}: expected '(', found '{line.strip()}'")
                state = "boxes"
                owned = {}
            elif fields == [")"]:
                finish(owned)
                nets += 1
                state = "name"
            else:
                if len(fields) != 5:
                    fail(f"{path}:{number}: unparsed guide line '{line.strip()}'")
                name = fields[4]
                if name not in demand:
                    continue
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                first_column, last_column = grid.index("x", x0), grid.index("x", x1 - 1)
                first_row, last_row = grid.index("y", y0), grid.index("y", y1 - 1)
                horizontal = grid.layers[name]["along"] == "x"
                along_span = (last_column - first_column) if horizontal else (last_row - first_row)
                across_span = (last_row - first_row) if horizontal else (last_column - first_column)
                if along_span == 0:
                    if across_span == 0:
                        access[name] += 1
                    else:
                        wrong_way[name] += 1
                    continue
                cells = owned.setdefault(name, set())
                for column in range(first_column, last_column + 1):
                    for row in range(first_row, last_row + 1):
                        cells.add(column + row * grid.columns)
        if state != "name":
            fail(f"{path} ends inside a net")
    return demand, access, wrong_way, nets


# Demand from the detailed routes
# Wire length along the preferred direction in each gcell, over the gcell's
# length, as tracks in use.
def route_demand(work, grid):
    demand = {name: [0.0] * (grid.columns * grid.rows) for name in ROUTING}
    wrong_way = {name: 0.0 for name in ROUTING}
    with open(os.path.join(work, "segments.tsv")) as handle:
        header = handle.readline().split()
        if header != ["id", "layer", "x0", "y0", "x1", "y1"]:
            fail(f"segments.tsv has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"segments.tsv:{number}: unparsed line")
            name = fields[1]
            if name not in demand:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[2:])
            info = grid.layers[name]
            if info["along"] == "x":
                if y0 != y1:
                    wrong_way[name] += abs(y1 - y0)
                    continue
                low, high, across, across_axis = min(x0, x1), max(x0, x1), y0, "y"
            else:
                if x0 != x1:
                    wrong_way[name] += abs(x1 - x0)
                    continue
                low, high, across, across_axis = min(y0, y1), max(y0, y1), x0, "x"
            along_axis = info["along"]
            edges = grid.edges[along_axis]
            across_index = grid.index(across_axis, across)
            layer = demand[name]
            for position in range(grid.index(along_axis, low), grid.index(along_axis, max(low, high - 1)) + 1):
                length = overlap(low, high, edges[position], edges[position + 1])
                if length > 0:
                    layer[grid.gcell(name, position, across_index)] += length / (edges[position + 1] - edges[position])
    return demand, wrong_way


def congestion_tables(work, guide_path, reserve, macros, centre, regions):
    say("congestion: tracks and blockages")
    grid = Grid(work)
    shapes, sources = load_shapes(work)
    grid.block(shapes)
    say("congestion: route guides")
    guides, access, guide_wrong, guide_nets = guide_demand(guide_path, grid)
    say("congestion: routed wires")
    routes, route_wrong = route_demand(work, grid)
    gcell_x = grid.edges["x"][1] - grid.edges["x"][0]
    gcell_y = grid.edges["y"][1] - grid.edges["y"][0]

    rows = []
    for name in ROUTING:
        info = grid.layers[name]
        rows.append([name, info["direction"].lower(), info["pitch"] / 1000, len(info["tracks"]), shown(info["raw"], 0),
                     shown(100 * info["blocked"] / info["raw"]), shown(100 * reserve[name], 0), access[name],
                     guide_wrong[name], shown(route_wrong[name] / 1000, 0)])
    table("3a. Track supply by layer",
          ["layer", "direction", "pitch um", "tracks", "track-gcells", "blocked %", "reserve %", "access boxes",
           "wrong-way boxes", "wrong-way um"],
          rows, [f"Gcells of {gcell_x / 1000:.2f} x {gcell_y / 1000:.2f} um ({grid.columns} x {grid.rows}), the DEF's "
                 f"GCELLGRID, which the guides' boxes follow.",
                 "Blocked: supply straps, rails and their vias, macro obstructions and pins "
                 f"({', '.join(f'{count} {source}' for source, count in sorted(sources.items()))} shapes).",
                 "Reserve: the flow's global-route layer adjustment (flow/fastroute.tcl).",
                 f"Guides: {guide_nets} nets of route.guide; access boxes are one-gcell boxes, not counted as demand."])

    # Areas to sum over
    core = regions["(core)"][0]
    areas = []
    for name in ("lane0", "lane1", "lane2", "lane3"):
        areas.append((f"{name} region", regions[name][0], None))
    areas.append(("centre (between lanes)", centre, None))
    for row in sorted(macros, key=lambda item: item["name"]):
        box = (row["x0"], row["y0"], row["x1"], row["y1"])
        ring = (max(core[0], box[0] - 10), max(core[1], box[1] - 10), min(core[2], box[2] + 10), min(core[3], box[3] + 10))
        short = row["name"].replace(".u_macro", "").replace(".lane", "")
        areas.append((f"ring 10 um {short}", ring, box))
        areas.append((f"over {short}", box, None))
    areas.append(("core", core, None))

    usable_tracks = {layer: grid.usable(layer, reserve) for layer in ROUTING}
    summary = []
    detail = []
    for name, box, hole in areas:
        indexes = grid.members(box, hole)
        if not indexes:
            fail(f"no gcell in {name}")
        line = [name, len(indexes)]
        for layer in ROUTING:
            supply = sum(max(0.0, grid.supply[layer][index]) for index in indexes)
            usable = supply * (1 - reserve[layer])
            guide = sum(guides[layer][index] for index in indexes)
            route = sum(routes[layer][index] for index in indexes)
            over = sum(1 for index in indexes if guides[layer][index] > usable_tracks[layer][index] + 1e-9)
            raw = sum(grid.layers[layer]["raw"] / (grid.columns * grid.rows) for index in indexes)
            open_layer = supply >= 0.1 * raw
            guide_use = 100 * guide / supply if supply else math.nan
            route_use = 100 * route / supply if supply else math.nan
            line.append(f"{shown(guide_use, 0)}/{shown(route_use, 0)}" if open_layer else "blocked")
            detail.append([name, layer, shown(supply, 0), shown(usable, 0), guide, shown(route, 0), shown(guide_use),
                           shown(100 * guide / usable if usable else math.nan), shown(route_use),
                           shown(100 * over / len(indexes))])
        summary.append(line)
    table("3b. Track use by area, guides/routes % of supply",
          ["area", "gcells"] + ROUTING, summary,
          ["Each figure is guide demand / routed demand over the supply left after blockages, in percent;",
           "blocked where less than a tenth of the layer's tracks are left (macro obstructions).",
           "Rings are 10 um wide around each macro, clipped to the core, with the macro left out; a gcell",
           "belongs to an area when its centre does."])
    table("3c. Track use by area and layer (track-gcells)",
          ["area", "layer", "supply", "usable", "guides", "routes", "guides %", "guides % usable", "routes %",
           "gcells over usable %"],
          detail, ["usable: supply less the flow's reserve. gcells over usable: share of the area's gcells whose",
                   "guide demand exceeds their usable tracks. Routes are the final DEF after the ECO, guides the",
                   "routed run's global route before it."])


# Figures of one timing path from its JSON report
def signal_of(pin):
    instance, _, port = pin.rpartition("/")
    if not instance:
        return re.sub(r"\[\d+\]$", "", port)
    instance = re.sub(r"\$.*$", "", instance)
    instance = re.sub(r"\[\d+\]$", "", instance)
    if instance.endswith("u_macro"):
        return instance + "/" + re.sub(r"\[\d+\]$", "", port)
    return instance


def path_figures(check, routed):
    source = check.get("source_path", [])
    clock = check.get("source_clock_path", [])
    if not source:
        fail(f"empty path to {check.get('endpoint')}")
    first, last = source[0], source[-1]
    if clock:
        launch = clock[-1]["arrival"]
        cell_delay = first["arrival"] - launch
        cells = 1
    else:
        launch = first["arrival"]
        cell_delay = 0.0
        cells = 0
    wire_delay = 0.0
    hops = 0.0
    nets = set()
    repeaters = 0
    for previous, current in zip(source, source[1:]):
        step = current["arrival"] - previous["arrival"]
        if current["instance"] and current["instance"] == previous["instance"]:
            cell_delay += step
            cells += 1
            if re.match(r"(BUF|INV|HB)", current.get("cell", "")):
                repeaters += 1
        else:
            wire_delay += step
            hops += abs(current["x"] - previous["x"]) + abs(current["y"] - previous["y"])
            if current.get("net"):
                nets.add(current["net"])
    missing = [net for net in nets if net not in routed]
    if missing:
        fail(f"no routed length for net {missing[0]} of the path to {check['endpoint']}")
    return {
        "start": check["startpoint"], "end": check["endpoint"],
        "slack": check["slack"] * 1e12, "delay": (check["data_arrival_time"] - launch) * 1e12,
        "wire": wire_delay * 1e12, "cell": cell_delay * 1e12, "cells": cells, "repeaters": repeaters,
        "distance": (abs(last["x"] - first["x"]) + abs(last["y"] - first["y"])) * 1e6,
        "hops": hops * 1e6, "routed": sum(routed[net] for net in nets),
    }


def load_paths(path, routed):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and not lines[0].startswith("{"):
        if not re.match(r"\[(WARNING|INFO) [A-Z]+-\d+\]", lines[0]):
            fail(f"{path}: unparsed line before the report '{lines[0]}'")
        lines.pop(0)
    try:
        checks = json.loads("\n".join(lines))["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: unreadable JSON report ({error})")
    if not checks:
        fail(f"{path}: no paths")
    return [path_figures(check, routed) for check in checks]


BUSES = [
    ("4a", "Spine samples", [
        ("spine_in", "spine_* ports to the front-end pin registers"),
        ("spine_front", "front-end sample registers to the canceller"),
        ("spine_corner", "canceller to the corner turn"),
        ("spine_lane0", "corner turn to lane 0"), ("spine_lane1", "corner turn to lane 1"),
        ("spine_lane2", "corner turn to lane 2"), ("spine_lane3", "corner turn to lane 3")]),
    ("4b", "Alpha words", [
        (f"alpha_{hop}{lane}", f"lane {lane}: {text}") for lane in range(4) for hop, text in
        (("read", "u_alpha rd_out to the capture registers"), ("step", "u_alpha.read_data to alpha_step"),
         ("llr", "alpha_step to the LLR unit (u_llr)"))]),
    ("4c", "Branch table words", [
        ("table_read", "u_lms.u_table rd_out to its capture registers")] +
        [(f"table_lane{lane}", f"table words to lane {lane}'s next_table") for lane in range(4)]),
    ("4d", "LLRs back to the corner turn and out", [
        (f"llr_back{lane}", f"lane {lane} to the corner turn") for lane in range(4)] +
        [("llr_out", "corner turn to the llr_* ports")]),
    ("4e", "Decisions to and from the ends", [
        ("decision_slice", "slicer (south centre) to the dec_out registers at the ends"),
        ("decision_out", "dec_out registers to the left/right_dec_out ports"),
        ("decision_in", "left/right_dec_in ports to their registers"),
        ("decision_back", "decision registers at the ends to the canceller")]),
]


def bus_tables(work, nets):
    routed = {row["name"]: row["routed"] for row in nets}
    header = ["group", "paths", "worst slack", "median slack", "median dist", "max dist", "median hops", "max hops",
              "median routed", "median delay", "max delay", "median repeaters", "worst: dist", "wire", "cells",
              "cell delay"]
    for label, title, groups in BUSES:
        rows = []
        detail = []
        for name, text in groups:
            paths = load_paths(os.path.join(work, f"paths_{name}.json"), routed)
            worst = min(paths, key=lambda item: item["slack"])
            rows.append([name, len(paths), shown(worst["slack"]), shown(median([p["slack"] for p in paths])),
                         shown(median([p["distance"] for p in paths])), shown(max(p["distance"] for p in paths)),
                         shown(median([p["hops"] for p in paths])), shown(max(p["hops"] for p in paths)),
                         shown(median([p["routed"] for p in paths])), shown(median([p["delay"] for p in paths])),
                         shown(max(p["delay"] for p in paths)), shown(float(median([p["repeaters"] for p in paths]))),
                         shown(worst["distance"]), shown(worst["wire"]),
                         worst["cells"], shown(worst["cell"])])
            pairs = {}
            for item in paths:
                pairs.setdefault((signal_of(item["start"]), signal_of(item["end"])), []).append(item)
            for (start_signal, end_signal), members in sorted(pairs.items(), key=lambda pair: -len(pair[1]))[:6]:
                worst_pair = min(members, key=lambda item: item["slack"])
                detail.append([name, f"{start_signal} -> {end_signal}", len(members), shown(worst_pair["slack"]),
                               shown(median([p["distance"] for p in members])), shown(max(p["distance"] for p in members)),
                               shown(median([p["delay"] for p in members])), shown(median([p["wire"] for p in members])),
                               shown(median([p["cell"] for p in members]))])
        table(f"{label}. {title}: worst setup path to each end at SS, mapd_ss.spef", header, rows,
              [f"{name}: {text}" for name, text in groups] +
              ["", "Slack and delays in ps, lengths in um. dist: Manhattan distance from the start pin to the end pin.",
               "hops: sum of the Manhattan distances from each driver pin to the next load pin along the path.",
               "routed: routed length of the path's nets, whole nets. delay: data arrival less the launch clock",
               "arrival (ports: less the input delay), split into wire (net arcs) and cell delay (cell arcs,",
               "clock to output and repeaters included). repeaters: buffers and inverters (BUF*, INV*, HB*) on",
               "the path. worst: the worst path's distance, wire delay, cell count and cell delay."])
        table(f"{label}. {title}: largest start -> end signal pairs",
              ["group", "start -> end", "paths", "worst slack", "median dist", "max dist", "median delay",
               "median wire", "median cell"], detail)


# Stage and wire delay of long two-pin nets
def main_layer(lengths):
    total = sum(lengths[layer] for layer in LAYERS[1:])
    if total <= 0:
        return "-", 0.0
    layer = max(LAYERS[1:], key=lambda name: lengths[name])
    return layer, lengths[layer] / total


def stage_tables(work, nets, spef_path, set_rc_path):
    by_name = {row["name"]: row for row in nets}
    rows = read_tsv(os.path.join(work, "stages.tsv"))
    chain = {}
    plain = {}
    for row in rows:
        net = by_name.get(row["net"])
        if net is None:
            fail(f"stages.tsv names net {row['net']}, which nets.tsv does not hold")
        if "-" in (row["output_rise"], row["output_fall"], row["load_rise"], row["load_fall"]):
            continue
        layer, share = main_layer(net["lengths"])
        key = layer if share >= 0.5 else "mixed"
        length = net["routed"]
        if length < 20:
            continue
        wire = ((float(row["load_rise"]) - float(row["output_rise"])) + (float(row["load_fall"]) - float(row["output_fall"]))) / 2
        plain.setdefault(key, []).append((length, wire))
        if not (re.match(r"^(BUF|INV|HB)", row["driver_master"]) and re.match(r"^(BUF|INV|HB)", row["load_master"])):
            continue
        if "-" in (row["input_rise"], row["input_fall"]):
            continue
        rise_in, fall_in = float(row["input_rise"]), float(row["input_fall"])
        rise_load, fall_load = float(row["load_rise"]), float(row["load_fall"])
        if re.match(r"^(BUF|HB)", row["driver_master"]):
            stage = ((rise_load - rise_in) + (fall_load - fall_in)) / 2
        else:
            stage = ((fall_load - rise_in) + (rise_load - fall_in)) / 2
        chain.setdefault(key, []).append((length, float(row["distance"]), wire, stage, row["driver_master"]))
    order = [layer for layer in LAYERS[1:] if layer in chain or layer in plain] + ["mixed"]
    table_rows = []
    for key in order:
        members = chain.get(key, [])
        if not members:
            continue
        masters = {}
        for item in members:
            masters[item[4]] = masters.get(item[4], 0) + 1
        common = ", ".join(f"{name} {count}" for name, count in sorted(masters.items(), key=lambda pair: -pair[1])[:3])
        table_rows.append([key, len(members), shown(median([m[0] for m in members])), shown(median([m[1] for m in members])),
                           shown(median([m[2] for m in members])), shown(median([m[2] / m[0] for m in members]), 3),
                           shown(median([m[3] for m in members])), shown(median([m[3] - m[2] for m in members])),
                           shown(median([m[3] / m[0] for m in members]), 3), common])
    table("5a. Buffer and inverter stages on long nets, SS with mapd_ss.spef",
          ["main layer", "stages", "routed um", "manhattan um", "wire ps", "wire ps/um", "stage ps", "cell ps",
           "stage ps/um", "commonest drivers"], table_rows,
          ["Two-pin nets over 20 um routed, from a buffer or inverter (BUF*, INV*, HB*) to another one.",
           "Stage: from the driver's input to the load's input (cell + wire), mean of rise and fall, late",
           "arrivals with the SDC's 1.05 late derate. main layer: the layer with the most of the net's routed",
           "wire when it holds at least half of it, else mixed. Figures are medians; ps/um uses routed length."])
    table_rows = []
    for key in order:
        members = plain.get(key, [])
        if not members:
            continue
        table_rows.append([key, len(members), shown(median([m[0] for m in members])), shown(max(m[0] for m in members)),
                           shown(median([m[1] for m in members])), shown(median([m[1] / m[0] for m in members]), 3)])
    table("5b. Wire delay of every long two-pin net, SS with mapd_ss.spef",
          ["main layer", "nets", "median um", "max um", "median wire ps", "median wire ps/um"], table_rows,
          ["Two-pin nets over 20 um routed from any driver; wire delay from the driver pin to the load pin."])
    rc_tables(nets, spef_path, set_rc_path)


# Resistance and capacitance per layer from the extraction
def read_spef(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    names = {}
    nets = {}
    section = "header"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                capacitance = float(fields[2]) * 1000
                resistance = 0.0
                section = "net"
            elif keyword in ("*CONN", "*CAP"):
                section = keyword
            elif keyword == "*RES":
                section = "*RES"
            elif keyword == "*END":
                nets[net] = (capacitance, resistance)
                section = "between"
            elif section == "names" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "header" and keyword.startswith("*"):
                continue
            elif section == "ports" and len(fields) == 2:
                continue
            elif section == "*CONN" and keyword in ("*P", "*I"):
                continue
            elif section == "*CAP" and len(fields) in (3, 4):
                continue
            elif section == "*RES" and len(fields) == 4:
                resistance += float(fields[3])
            else:
                fail(f"{path}:{number}: unparsed SPEF line '{line.strip()[:80]}'")
    return nets


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(rows[index][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for index in range(size):
            if index != column:
                factor = rows[index][column] / rows[column][column]
                for position in range(column, size + 1):
                    rows[index][position] -= factor * rows[column][position]
    return [rows[index][size] / rows[index][index] for index in range(size)]


# Fit only the terms that some sample uses, and leave the others empty
def least_squares(samples, terms):
    used = [index for index in range(len(terms)) if any(values[index] for values, _ in samples)]
    matrix = [[0.0] * len(used) for _ in used]
    vector = [0.0] * len(used)
    for values, target in samples:
        picked = [values[index] for index in used]
        for row in range(len(used)):
            vector[row] += picked[row] * target
            for column in range(len(used)):
                matrix[row][column] += picked[row] * picked[column]
    solution = solve(matrix, vector)
    if solution is None:
        return None
    fitted = [math.nan] * len(terms)
    for position, index in enumerate(used):
        fitted[index] = solution[position]
    return fitted


# Read the platform's layer figures as ohm and femtofarad per micron
def platform_rc(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                figures[found.group(1)] = (float(found.group(2)) * 1000, float(found.group(3)))
    missing = [layer for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7") if layer not in figures]
    if missing:
        fail(f"{path} sets no layer figures for {', '.join(missing)}")
    return figures


def rc_tables(nets, spef_path, set_rc_path):
    say(f"extraction {spef_path}")
    extracted = read_spef(spef_path)
    metals = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
    cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]
    resistance_samples = []
    capacitance_samples = []
    single = {layer: ([], []) for layer in metals}
    for row in nets:
        if row["name"] not in extracted or row["routed"] <= 0:
            continue
        capacitance, resistance = extracted[row["name"]]
        pins = int(row["drivers"]) + int(row["loads"]) + int(row["ports"])
        lengths = [row["lengths"][layer] for layer in metals]
        vias = [row["vias"].get(cut, 0) for cut in cuts]
        resistance_samples.append((lengths + vias + [pins], resistance))
        capacitance_samples.append((lengths + [pins], capacitance))
        layer, share = main_layer(row["lengths"])
        if layer in single and share >= 0.9 and row["routed"] >= 10:
            single[layer][0].append(resistance / row["routed"])
            single[layer][1].append(capacitance / row["routed"])
    fitted_resistance = least_squares(resistance_samples, metals + cuts + ["pin"])
    fitted_capacitance = least_squares(capacitance_samples, metals + ["pin"])
    if fitted_resistance is None or fitted_capacitance is None:
        fail("the resistance or capacitance fit has no solution")
    platform = platform_rc(set_rc_path)
    rows = []
    for index, layer in enumerate(metals):
        rows.append([layer, shown(fitted_resistance[index], 2), shown(fitted_capacitance[index], 4),
                     len(single[layer][0]), shown(median(single[layer][0]), 2), shown(median(single[layer][1]), 4),
                     shown(platform[layer][0], 1), shown(platform[layer][1], 3)])
    for index, cut in enumerate(cuts):
        rows.append([cut, shown(fitted_resistance[len(metals) + index], 2), "-", "-", "-", "-", "-", "-"])
    rows.append(["per pin", shown(fitted_resistance[-1], 2), shown(fitted_capacitance[-1], 4), "-", "-", "-", "-", "-"])
    table("5c. Wire resistance and capacitance per layer from mapd_ss.spef",
          ["layer", "fit ohm/um", "fit fF/um", "nets on one layer", "median ohm/um", "median fF/um",
           "setRC ohm/um", "setRC fF/um"], rows,
          [f"fit: least squares over {len(resistance_samples)} extracted nets of each net's total resistance on",
           "its routed length per layer, vias per cut layer and pins, and of its total capacitance (coupling",
           "included) on length per layer and pins. The SPEF carries no layers, so the split comes from fits.",
           "median: nets with 90% or more of at least 10 um of wire on one layer, totals over length.",
           "setRC: the platform's set_layer_rc figures that the placement estimate uses, for comparison."])


# Hold at memory inputs, placement estimate against extraction
def memory_tables(work, corners):
    def describe(values):
        return [shown(statistics.fmean(values)), shown(median(values)), shown(percentile(values, 0.1)),
                shown(percentile(values, 0.9)), shown(min(values)), shown(max(values))]

    rows = []
    slack_rows = []
    for corner in corners:
        tables = {}
        for source in ("placement", "spef"):
            path = os.path.join(work, f"memory_{corner}_{source}.tsv")
            tables[source] = {(row["memory"], row["pin"]): row for row in read_tsv(path)}
        if set(tables["placement"]) != set(tables["spef"]):
            fail(f"the two {corner} memory tables list different pins")
        groups = {"every input": [], "fakeram7_64x256": [], "fakeregfile_64x64": []}
        for key, estimate in tables["placement"].items():
            extracted = tables["spef"][key]
            if "untimed" in (estimate["slack"], extracted["slack"]):
                fail(f"{key[0]}/{key[1]} is untimed at {corner}")
            values = {name: (float(extracted[name]), float(estimate[name]))
                      for name in ("slack", "data_arrival", "clock_arrival", "required")}
            values["master"] = estimate["master"]
            groups["every input"].append(values)
            groups[estimate["master"]].append(values)
        for group, members in groups.items():
            if not members:
                continue
            for figure, label in (("data_arrival", "data arrival"), ("clock_arrival", "clock arrival"),
                                  ("slack", "hold slack")):
                differences = [item[figure][0] - item[figure][1] for item in members]
                rows.append([corner, group, label, len(members)] + describe(differences))
            rest = [(item["slack"][0] - item["slack"][1]) - ((item["data_arrival"][0] - item["data_arrival"][1]) -
                                                             (item["clock_arrival"][0] - item["clock_arrival"][1]))
                    for item in members]
            rows.append([corner, group, "rest (hold time, CRPR)", len(members)] + describe(rest))
            for index, source in ((1, "placement (a)"), (0, "extraction (b)")):
                slacks = [item["slack"][index] for item in members]
                slack_rows.append([corner, group, source, len(members), shown(min(slacks)), shown(percentile(slacks, 0.1)),
                                   shown(median(slacks)), sum(1 for value in slacks if value < 0),
                                   sum(1 for value in slacks if value < 6)])
    table("6a. Memory inputs, extraction (b) less placement estimate (a), ps",
          ["corner", "memories", "figure", "pins", "mean", "median", "p10", "p90", "min", "max"], rows,
          ["Every data, address and control input of the fakeram7_64x256 and fakeregfile_64x64 instances, at",
           "its worst hold path. (a): estimate_parasitics -placement after the platform's setRC.tcl and",
           "set_wire_rc -clock -layer M5. (b): read_spef of the corner's hand-off SPEF. clock arrival: the",
           "capture clock's latency at the memory's clock pin. rest: the slack change that the two arrivals",
           "leave, from the hold time (input slew) and clock reconvergence pessimism. Percentiles interpolate."])
    table("6b. Memory-input hold slack, ps",
          ["corner", "memories", "parasitics", "pins", "min", "p10", "median", "below 0", "below 6"], slack_rows)


# Read a reserve list such as M2:0.10,M3:0.25
def parse_reserve(text):
    reserve = {}
    for item in text.split(","):
        layer, _, value = item.partition(":")
        reserve[layer] = float(value)
    if set(reserve) != set(ROUTING):
        fail(f"--reserve must name {', '.join(ROUTING)}")
    return reserve


def main():
    parser = argparse.ArgumentParser(description="Tables of a routed layout's measurements")
    parser.add_argument("--work", required=True, help="folder of the measuring sessions' tables")
    parser.add_argument("--guide", required=True, help="global route guides of the routed run")
    parser.add_argument("--spef", required=True, help="SS extraction of the final DEF")
    parser.add_argument("--set-rc", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/setRC.tcl"),
                        help="the platform's layer figures, for comparison")
    parser.add_argument("--reserve", default=RESERVE, help="global-route capacity reserve per layer, as the flow sets it")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--title", default="Layout measurements")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    reserve = parse_reserve(arguments.reserve)

    inputs = [arguments.title, "=" * len(arguments.title), f"Session tables: {arguments.work}",
              f"Route guides: {arguments.guide}", f"Extraction: {arguments.spef}", ""]
    print("\n".join(inputs), flush=True)
    report.append("\n".join(inputs))

    say("cells")
    cells = load_cells(arguments.work)
    regions = load_regions(arguments.work)
    macros, centre = cell_tables(cells, regions)
    say("wires")
    nets, cuts = load_nets(arguments.work)
    wire_tables(nets, cuts)
    congestion_tables(arguments.work, arguments.guide, reserve, macros, centre, regions)
    say("buses")
    bus_tables(arguments.work, nets)
    say("stages")
    stage_tables(arguments.work, nets, arguments.spef, arguments.set_rc)
    say("memory inputs")
    memory_tables(arguments.work, arguments.corners.split(","))

    with open(arguments.report + ".tmp", "w") as handle:
        handle.write("\n".join(report))
    os.replace(arguments.report + ".tmp", arguments.report)
    say(f"report {arguments.report}")
    say("PASS")


if __name__ == "__main__":
    main()
