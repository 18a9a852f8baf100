#!/usr/bin/env python3
"""Stream the top's DEF to GDS with the cells' and the blocks' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="standard cell layouts")
parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of hardened blocks")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the DEF with the platform's layer map and every LEF by its full path.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.design)
print(f"gds: read {arguments.def_file}, {layout.cells()} cells")

# Empty every cell that the LEFs made, so that only the real layouts fill them. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Load the cells' layouts, then each block's. A block's layout brings its own copies of the cells,
# which replace the ones read before rather than add to them.
for path in arguments.gds:
    layout.read(path)
    print(f"gds: merged {path}")
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.block_gds:
    layout.read(path, block_options)
    print(f"gds: merged {path} as block")

# Keep the top's tree alone, and refuse an empty cell that may not be empty.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.design).copy_tree(top)
allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
errors = 0
for cell in result.each_cell():
    if cell.name == arguments.design or not cell.is_empty():
        continue
    if allowed and re.match(allowed, cell.name):
        print(f"gds: {cell.name} stays empty, as allowed")
    else:
        print(f"gds: ERROR {cell.name} has no layout")
        errors += 1

result.write(arguments.out)
print(f"gds: wrote {arguments.out}, {result.cells()} cells")
sys.exit(1 if errors else 0)
