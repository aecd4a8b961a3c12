#!/usr/bin/env python3
"""Streams the top's routed DEF to GDS with the platform's layer map, then
merges the standard cells' layouts and each hardened block's own GDS.
usage: top_stream_gds.py DEF GDS LEF... --tech LYT --cells GDS... --blocks GDS..."""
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
parser.add_argument("--blocks", nargs="+", required=True)
args = parser.parse_args()

# LEF paths in the technology count from the DEF's folder, so every LEF is
# given here by its full path.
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

# The blocks' GDS files hold the standard cells too. The platform's copy,
# read first, is kept, and a block only fills its own empty cell.
for name in args.cells:
    layout.read(name)
keep_first = db.LoadLayoutOptions()
keep_first.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
blocks = []
for name in args.blocks:
    block = db.Layout()
    block.read(name)
    blocks.append(block.top_cell().name)
    layout.read(name, keep_first)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = [name for name in blocks if name not in used]
if missing:
    sys.exit(f"top_stream_gds: block {' '.join(missing)} is not placed in the top")
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit(f"top_stream_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")
inner = sorted({layout.cell(index).name for index in top.called_cells()} - used)
hollow = [name for name in inner if layout.cell(name).is_empty()]

# The file is written under a temporary name, so the format is named.
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.gds_file, save)
print(f"top_stream_gds: {args.gds_file}, {len(used)} cells in the top, blocks {' '.join(blocks)}, "
      f"empty cells inside them: {' '.join(hollow) or 'none'}")
