#!/usr/bin/env python3
"""Compares two GDS files of one block layer by layer, flattened, and lists each layer and datatype
with the area that differs (the XOR of the two), so that the masks a metal fix changes can be named."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", required=True)
args = parser.parse_args()

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(args.top) is None:
        print(f"FAIL input no top cell {args.top} in {path}")
        sys.exit(1)
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

changed = 0
print("layer/datatype  area before (um2)  area after (um2)  area that differs (um2)")
for layer, datatype in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
            continue
        region = db.Region(layout.cell(args.top).begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu ** 2
    if area > 0:
        changed += 1
    print(f"{layer}/{datatype:<12} {regions[0].area() * layouts[0].dbu ** 2:17.1f} "
          f"{regions[1].area() * layouts[1].dbu ** 2:17.1f} {area:24.3f}")
print(f"{changed} of {len(keys)} layers differ")
