#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the platform's layer map and merges the
standard cells' layouts into it. usage: stream_gds.py DEF GDS LEF... --cells GDS... --black-box NAME..."""
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--tech", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--black-box", nargs="*", default=[])
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given here by its full path instead.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

for name in args.cells:
    layout.read(name)

# Library cells that the design does not place are dropped again.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in used
               if layout.cell(name).is_empty() and name not in args.black_box)
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")
missing = [name for name in args.black_box if name not in used]
if missing:
    sys.exit(f"stream_gds: black box {' '.join(missing)} is not placed")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.gds_file, save)
print(f"stream_gds: {args.gds_file}, {len(used)} cells, black boxes {' '.join(args.black_box) or 'none'}")
