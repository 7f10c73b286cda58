#!/usr/bin/env python3
"""Layout copy without dates"""
import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# Read the merged layout
begin = time.time()
layout = db.Layout()
layout.read(args.source)
print(f"gds: read {args.source}, {layout.cells()} cells, top {layout.top_cell().name}")

# Write it again without the writer's dates
# The merge stamps the time into the library and every structure, which is
# all that differs between two runs of the same layout.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = layout.meta_info_value("libname") or "mapd"
layout.write(args.target, options)

# Compare the shape count
check = db.Layout()
check.read(args.target)
before = sum(layout.cell(c).shapes(l).size() for c in range(layout.cells()) for l in layout.layer_indexes())
after = sum(check.cell(c).shapes(l).size() for c in range(check.cells()) for l in check.layer_indexes())
print(f"gds: wrote {args.target}, {before} shapes read, {after} written, {time.time() - begin:.0f} s")
sys.exit(0 if before == after and layout.cells() == check.cells() else 1)
