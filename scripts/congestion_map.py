#!/usr/bin/env python3
# Congestion map from the route guides

import argparse
import os

import numpy as np

import ir_map
import measure_layout as layout
from indexed_png import write_png

layout.PROGRAM = "congestion-map"
WIDTH = 1300
MARGIN = 8
LABEL = 24
BACKGROUND = (32, 32, 32)
IDLE = (0, 0, 0)
OVER = (255, 255, 255)
BLOCKED = (110, 110, 110)
MACRO = (255, 0, 255)
LEVELS = 200

# Letters and signs that the IR map's font leaves out
GLYPHS = {
    "A": "01110 10001 10001 10001 11111 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 00000 01111 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "y": "00000 00000 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    ">": "01000 00100 00010 00001 00010 00100 01000",
    "<": "00010 00100 01000 10000 01000 00100 00010",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
}
for glyph, bits in GLYPHS.items():
    ir_map.GLYPHS.setdefault(glyph, bits)


def write(image, x, y, string):
    missing = sorted(set(string) - set(ir_map.GLYPHS))
    if missing:
        layout.fail(f"no glyph for {''.join(missing)!r} in '{string}'")
    if x + 12 * len(string) > image.shape[1]:
        layout.fail(f"'{string}' is wider than its panel")
    ir_map.text(image, x, y, string)


# Demand over usable tracks per gcell
# A gcell without usable tracks has no share (NaN) when it carries no demand
# and an infinite one when it does, so that it counts as over.
def shares(grid, guides, reserve):
    result = {}
    for name in layout.ROUTING:
        usable = np.array(grid.usable(name, reserve)).reshape(grid.rows, grid.columns)
        demand = np.array(guides[name], dtype=float).reshape(grid.rows, grid.columns)
        with np.errstate(divide="ignore", invalid="ignore"):
            share = np.where(usable > 0, demand / usable, np.where(demand > 0, np.inf, np.nan))
        result[name] = (share, demand > usable + 1e-9)
    return result


def layers_max(layers):
    stack = np.stack([share for share, _ in layers.values()])
    known = ~np.isnan(stack)
    share = np.where(known.any(axis=0), np.where(known, stack, -1.0).max(axis=0), np.nan)
    over = np.stack([over for _, over in layers.values()]).any(axis=0)
    return share, over


def figures(share, over, core):
    inside = share[core]
    known = inside[~np.isnan(inside)]
    if known.size == 0:
        layout.fail("no core gcell has usable tracks")
    p99 = 100 * layout.percentile(known.tolist(), 0.99)
    if np.isnan(p99):
        layout.fail("the 99th percentile falls among gcells without usable tracks")
    return {"gcells": int(core.sum()), "known": int(known.size), "over": int(over[core].sum()),
            "share": 100 * over[core].sum() / core.sum(), "p99": p99}


# Colour a share in steps of half a percent
# The PNG writer coarsens every colour of a picture that holds more than 256,
# so the scale is kept to 201 colours and the marks keep their exact colours.
def shade(share):
    return ir_map.colour(np.round(np.clip(share, 0.0, 1.0) * LEVELS) / LEVELS).astype(np.uint8)


# Colour one panel, row 0 at the top
def paint(share, over, scale):
    image = shade(np.nan_to_num(share, nan=0.0, posinf=1.0))
    image[share == 0] = IDLE
    image[np.isnan(share)] = BLOCKED
    image[over] = OVER
    image = image[::-1]
    return np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)


# Pixel boxes of the macros on a panel of this scale
def macro_boxes(grid, macros, scale):
    x_pixels = np.arange(grid.columns + 1) * scale
    y_pixels = np.arange(grid.rows + 1) * scale
    height = grid.rows * scale
    boxes = []
    for row in macros:
        x0, x1 = (int(round(np.interp(row[key] * 1000, grid.edges["x"], x_pixels))) for key in ("x0", "x1"))
        y0, y1 = (int(round(np.interp(row[key] * 1000, grid.edges["y"], y_pixels))) for key in ("y0", "y1"))
        boxes.append((x0, height - y1, x1, height - y0))
    return boxes


def outline(image, box, rgb, thickness=1):
    x0, y0, x1, y1 = box
    image[y0:y1, x0:x0 + thickness] = rgb
    image[y0:y1, x1 - thickness:x1] = rgb
    image[y0:y0 + thickness, x0:x1] = rgb
    image[y1 - thickness:y1, x0:x1] = rgb


def panel(title, share, over, scale, grid, macros):
    image = paint(share, over, scale)
    for box in macro_boxes(grid, macros, scale):
        outline(image, box, MACRO, scale)
    label = np.full((LABEL, image.shape[1], 3), BACKGROUND, dtype=np.uint8)
    write(label, 2, 5, title)
    return np.vstack([label, image])


def legend(width):
    image = np.full((3 * LABEL + 28, width, 3), BACKGROUND, dtype=np.uint8)
    x = 0
    bar = 300
    image[6:20, x:x + bar] = shade(np.linspace(0.0, 1.0, bar))[None]
    image[6:20, x:x + 4] = IDLE
    write(image, x, 26, "0")
    write(image, x + bar // 2 - 18, 26, "50%")
    write(image, x + bar - 48, 26, "100%")
    x += bar + 24
    for rgb, name, box in ((OVER, "over 100%", False), (BLOCKED, "no usable tracks", False), (MACRO, "macro", True)):
        if box:
            outline(image, (x, 6, x + 14, 20), rgb)
        else:
            image[6:20, x:x + 14] = rgb
        write(image, x + 20, 6, name)
        x += 20 + 12 * len(name) + 24
    write(image, 0, 50, "Guide demand over usable tracks (supply after blockages less the reserve).")
    write(image, 0, 50 + LABEL, "Black: no demand. Figures count the gcells whose centre is in the core.")
    return image


def main():
    parser = argparse.ArgumentParser(description="Guide demand over usable tracks per gcell, as a picture")
    parser.add_argument("--work", required=True, help="folder of the layout session's tables")
    parser.add_argument("--guide", required=True, help="global route guides of the routed run")
    parser.add_argument("--reserve", default=layout.RESERVE, help="global-route capacity reserve per layer")
    parser.add_argument("--title", default="mapd", help="name of the layout on the picture")
    parser.add_argument("--output", required=True, help="PNG to write")
    arguments = parser.parse_args()
    reserve = layout.parse_reserve(arguments.reserve)

    # Read the tables and the guides
    layout.say(f"tables {arguments.work}")
    cells = layout.load_cells(arguments.work)
    macros = [row for row in cells if row["class"] == "macro"]
    regions = layout.load_regions(arguments.work)
    grid = layout.Grid(arguments.work)
    die = [value * 1000 for value in regions["(die)"][0]]
    if [grid.edges["x"][0], grid.edges["y"][0], grid.edges["x"][-1], grid.edges["y"][-1]] != [round(value) for value in die]:
        layout.fail(f"the gcell grid does not span the die {regions['(die)'][0]}")
    widths = np.diff(grid.edges["x"]) / 1000
    heights = np.diff(grid.edges["y"]) / 1000
    layout.say(f"gcells {grid.columns} x {grid.rows}, {widths.min():.3f} to {widths.max():.3f} x "
               f"{heights.min():.3f} to {heights.max():.3f} um, die {die[2] / 1000:.2f} x {die[3] / 1000:.2f} um, "
               f"{len(macros)} macros")
    shapes, _ = layout.load_shapes(arguments.work)
    grid.block(shapes)
    layout.say(f"guides {arguments.guide}")
    guides, _, _, nets = layout.guide_demand(arguments.guide, grid)
    layout.say(f"{nets} nets of guides")

    # Sum up over the core
    layers = shares(grid, guides, reserve)
    highest = layers_max(layers)
    core = np.zeros(grid.rows * grid.columns, dtype=bool)
    core[grid.members(regions["(core)"][0])] = True
    core = core.reshape(grid.rows, grid.columns)
    results = {name: figures(*layers[name], core) for name in layers}
    results["max"] = figures(*highest, core)
    rows = [[name, item["gcells"], item["over"], f"{item['share']:.3f}", item["known"], f"{item['p99']:.1f}"]
            for name, item in results.items()]
    layout.table(f"Guide demand over usable tracks, {arguments.title}",
                 ["layer", "core gcells", "over usable", "over usable %", "with a share", "p99 share %"], rows,
                 ["usable: supply after blockages less the reserve. over usable: core gcells whose guide demand",
                  "exceeds their usable tracks, as in the track use by area of the layout measurements.",
                  "share: guide demand over usable tracks. A gcell without usable tracks has a share only when",
                  "it carries demand. max: the highest share of the six layers in each gcell."])

    # Draw the largest share large and every layer small
    large = max(1, WIDTH // grid.columns)
    small = max(1, large // 2)
    item = results["max"]
    panels = [panel(f"{arguments.title}  highest of M2-M7  {item['share']:.2f}% over usable  p99 {item['p99']:.0f}%",
                    *highest, large, grid, macros)]
    tiles = []
    for name in layout.ROUTING:
        item = results[name]
        tiles.append(panel(f"{name}  {item['share']:.2f}% over usable  p99 {item['p99']:.0f}%",
                           *layers[name], small, grid, macros))
    gap = np.full((tiles[0].shape[0], MARGIN, 3), BACKGROUND, dtype=np.uint8)
    for index in range(0, len(tiles), 2):
        panels.append(np.hstack([tiles[index], gap, tiles[index + 1]]))
    width = max(item.shape[1] for item in panels)
    panels.append(legend(width))
    spaced = []
    for item in panels:
        padded = np.full((item.shape[0] + MARGIN, width + 2 * MARGIN, 3), BACKGROUND, dtype=np.uint8)
        padded[MARGIN:, MARGIN:MARGIN + item.shape[1]] = item
        spaced.append(padded)
    spaced.append(np.full((MARGIN, width + 2 * MARGIN, 3), BACKGROUND, dtype=np.uint8))
    image = np.vstack(spaced)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    write_png(arguments.output, image)
    layout.say(f"wrote {arguments.output}, {image.shape[1]} x {image.shape[0]} pixels")
    layout.say("PASS")


if __name__ == "__main__":
    main()
