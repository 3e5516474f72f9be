#!/usr/bin/env python3
"""Streams a routed DEF to GDS and puts the cells' own layouts in place of their LEF views."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
# relative paths in the technology would count from the DEF's folder
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), options.lefdef_config.map_file)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# the DEF's fill comes as a cell of its own, and goes into the top cell as plain shapes
fill_cells = [instance for instance in top.each_inst() if instance.cell.name == f"{args.top}_DEF_FILL"]
for instance in fill_cells:
    instance.flatten()
fill_shapes = sum(top.shapes(index).size() for index in layout.layer_indexes()
                  if layout.get_info(index).datatype == 22)

# library cells: the LEF views are emptied and the layouts read over them
used = {layout.cell(index).name for index in top.each_child_cell()}
vias = {name for name in used if name.startswith("VIA_")}
for name in used - vias:
    layout.cell(name).clear()

cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, cell_options)

# the libraries' other cells go
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

missing = sorted(name for name in used - vias
                 if layout.cell(name).bbox().empty() and not re.search(args.allow_empty, name))
if missing:
    sys.exit(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not re.search(args.allow_empty, cell.name)]
if empty:
    sys.exit(f"{len(empty)} cells are empty, such as {', '.join(empty[:5])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"{args.out}: {len(used - vias)} cells, {len(vias)} vias, {fill_shapes} fill shapes, top {args.top}")
