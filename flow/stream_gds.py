#!/usr/bin/env python3
"""Merge the final DEF with the cell layouts into one GDS."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cells", action="append", required=True, help="GDS of a standard-cell library")
parser.add_argument("--black-box", action="append", default=[], help="macro without a layout")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Reader options
# The LEF files are named in full here, because the technology file's own
# paths count from the DEF's folder, and a GDS streamed without them loses its
# vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
# Regions and placement blockages are no mask shapes.
config.produce_regions = False
config.produce_placement_blockages = False

cell_layouts = []
for path in args.cells:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

config.macro_layouts = cell_layouts
options.lefdef_config = config

# Standard cells come in as instances of their own layouts. A macro without a
# layout stays an empty cell of its LEF name, as in a stock flow: its pin and
# supply stripes drawn from the LEF stand 24 nm apart, which the M4 spacing
# rule of the deck flags.
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no top cell {args.top} in {args.def_file}")

# Every child is a cell with a layout, a black box, or a via that the reader
# builds from the LEF and DEF.
drawn = set(args.black_box)
for library in cell_layouts:
    drawn.update(cell.name for cell in library.each_cell())
missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name not in drawn and not name.startswith("VIA_"):
        missing.add(name)
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing))}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(args.output)
print(f"wrote {args.output}: {top.name}, {len(list(top.each_child_cell()))} cells, "
      f"{sum(1 for _ in top.each_inst())} instances")
