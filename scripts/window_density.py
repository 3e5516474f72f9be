#!/usr/bin/env python3
"""Measures the density of each fill-ruled layer of a GDS over its top cell's extent and in every
800 um window of the kit's density rules: windows stepped by 400 um from the lower left, and a last
row and column flush with the upper and right edges where the steps leave a strip. A layer's
density counts its drawing and fill datatypes together."""
import argparse
import sys

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, FILL = 0, 22

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--window", type=float, default=800.0)
parser.add_argument("--step", type=float, default=400.0)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"FAIL input no top cell {args.top} in {args.gds}")
    sys.exit(1)
extent = top.bbox()
dbu = layout.dbu
window = int(round(args.window / dbu))
step = int(round(args.step / dbu))


def origins(low, high):
    starts = list(range(low, max(high - window, low) + 1, step))
    if starts[-1] + window < high:
        starts.append(high - window)
    return starts


windows = [db.Box(x, y, min(x + window, extent.right), min(y + window, extent.top))
           for x in origins(extent.left, extent.right) for y in origins(extent.bottom, extent.top)]
print(f"{args.gds}: extent {extent.width() * dbu:.2f} x {extent.height() * dbu:.2f} um, "
      f"{len(windows)} windows of {args.window:.0f} um stepped by {args.step:.0f} um")
print(f"{'layer':10} {'global':>8} {'lowest window':>14} {'highest window':>15}  lowest at (um)")
for name, number in LAYERS.items():
    region = db.Region()
    region.merged_semantics = True
    for datatype in (DRAWING, FILL):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layout, top, index))
    region.threads = args.threads
    region.merge()
    total = (region & db.Region(extent)).area() / extent.area()
    figures = [((region & db.Region(box)).area() / box.area(), box) for box in windows]
    low = min(figures, key=lambda figure: figure[0])
    high = max(figures, key=lambda figure: figure[0])
    print(f"{name:10} {100 * total:7.2f}% {100 * low[0]:13.2f}% {100 * high[0]:14.2f}%  "
          f"({low[1].left * dbu:.0f}, {low[1].bottom * dbu:.0f})", flush=True)
