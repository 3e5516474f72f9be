#!/usr/bin/env python3
"""Checks the block's abstract LEF against the routed DEF: outline, pins, supply pins and obstructions."""
import argparse
import sys

from layout_views import Def, Lef, ParseError

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--def", dest="layout", required=True, help="the routed layout")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs of the cells and macros in the layout")
parser.add_argument("--supply-layer", default="TopMetal1")
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")
    if not ok:
        failures += 1


def microns(value):
    return f"{value / dbu:g}"


def box_text(rect):
    return "(" + " ".join(microns(v) for v in rect) + ")"


def uncovered(area, covers):
    """The parts of a rectangle that no rectangle of covers reaches."""
    pieces = [tuple(area)]
    for cover in covers:
        left = []
        for x0, y0, x1, y1 in pieces:
            cx0, cy0, cx1, cy1 = cover
            if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
                left.append((x0, y0, x1, y1))
                continue
            if y0 < cy0:
                left.append((x0, y0, x1, cy0))
            if cy1 < y1:
                left.append((x0, cy1, x1, y1))
            middle0, middle1 = max(y0, cy0), min(y1, cy1)
            if x0 < cx0:
                left.append((x0, middle0, cx0, middle1))
            if cx1 < x1:
                left.append((cx1, middle0, x1, middle1))
        pieces = left
    return pieces


# the DEF's units first, since every LEF figure is compared in them
dbu = None
with open(args.layout) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
            break
if dbu is None:
    print(f"FAIL input {args.layout} has no UNITS DISTANCE MICRONS")
    sys.exit(1)

try:
    library = Lef(dbu).read(args.tech_lef)
    for path in args.cell_lefs:
        library.read(path)
    block = Lef(dbu).read(args.lef, strict=True)
    layout = Def(args.layout, library)
except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
    print(f"FAIL input {error}")
    sys.exit(1)

routing = [name for name, layer in library.layers.items() if layer["type"] == "ROUTING"]
verdict("lef read", not block.problems, f"{len(block.problems)} statements not understood {block.problems[:3]}")

# outline
design = layout.design
macro = block.macros.get(design)
verdict("macro", macro is not None and len(block.macros) == 1,
        f"{design} in {args.lef}, which holds {' '.join(block.macros) or 'no macro'}")
if macro is None:
    print(f"lef check: {failures} failed")
    sys.exit(1)
x0, y0, x1, y1 = layout.die
verdict("die", layout.die_corners in (2, 4), f"DIEAREA {box_text(layout.die)} with {layout.die_corners} corners")
verdict("class", macro["class"] == "BLOCK", f"CLASS {macro['class']}")
verdict("size", macro["size"] == (x1 - x0, y1 - y0),
        f"LEF {' by '.join(microns(v) for v in macro['size'] or ())} um, DEF die {microns(x1 - x0)} by {microns(y1 - y0)} um")
foreign = macro["foreign"]
# the GDS is written in the DEF's coordinates, so its origin must fall on the DEF's (0, 0)
want = (-x0 - macro["origin"][0], -y0 - macro["origin"][1])
verdict("origin", foreign is not None and foreign[0] == design and foreign[1] == want,
        f"ORIGIN {' '.join(microns(v) for v in macro['origin'])}, "
        f"FOREIGN {foreign[0] + ' ' + ' '.join(microns(v) for v in foreign[1]) if foreign else 'missing'}, "
        f"wants {design} {' '.join(microns(v) for v in want)} for a die from {microns(x0)} {microns(y0)}")

# pins and obstructions: a LEF shape lies at its own coordinates plus ORIGIN from the die's lower left corner
shift_x, shift_y = x0 + macro["origin"][0], y0 + macro["origin"][1]


def placed(rect):
    return (rect[0] + shift_x, rect[1] + shift_y, rect[2] + shift_x, rect[3] + shift_y)


def placed_shapes(pin):
    return sorted({(layer, placed(rect)) for layer, rect in pin["shapes"]})


lef_pins = macro["pins"]
def_pins = layout.pins
missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
verdict("pin names", not missing and not extra,
        f"{len(def_pins)} in the DEF, {len(lef_pins)} in the LEF, missing {missing[:5]}, extra {extra[:5]}")
wrong = 0
for name in sorted(set(def_pins) & set(lef_pins)):
    ours, theirs = lef_pins[name], def_pins[name]
    faults = list(theirs["problems"])
    if ours["direction"] != theirs["direction"]:
        faults.append(f"direction {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
    if ours["use"] != theirs["use"]:
        faults.append(f"use {ours['use']} in the LEF, {theirs['use']} in the DEF")
    lef_set = placed_shapes(ours)
    def_set = sorted(set(theirs["shapes"]))
    if not def_set:
        faults.append("no shape in the DEF")
    if {layer for layer, _ in lef_set} != {layer for layer, _ in def_set}:
        faults.append(f"layers {sorted({l for l, _ in lef_set})} in the LEF, {sorted({l for l, _ in def_set})} in the DEF")
    elif lef_set != def_set:
        only_lef = [f"{layer} {box_text(r)}" for layer, r in lef_set if (layer, r) not in def_set]
        only_def = [f"{layer} {box_text(r)}" for layer, r in def_set if (layer, r) not in lef_set]
        faults.append(f"shapes differ: LEF only {only_lef[:2]}, DEF only {only_def[:2]}")
    if faults:
        wrong += 1
        verdict(f"pin {name}", False, "; ".join(faults))
verdict("pins", not wrong and not missing and not extra,
        f"{len(set(def_pins) & set(lef_pins)) - wrong} of {len(def_pins)} pins alike in direction, use, layer and shape")

# supplies
for name, use in zip(args.supplies, ("POWER", "GROUND")):
    pin = lef_pins.get(name)
    if pin is None:
        verdict(f"supply {name}", False, "is not a pin of the LEF")
        continue
    layers = sorted({layer for layer, _ in pin["shapes"]})
    verdict(f"supply {name}", pin["use"] == use and layers == [args.supply_layer],
            f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers) or 'no layer'}, wants {use} on {args.supply_layer}")

# layers that the block's wires, cells and macros take, and their extent
extent = {layer: list(box) for layer, box in layout.extent.items() if layer in routing}
unknown = set()
for name, master, x, y, orient in layout.components:
    cell = library.macros.get(master)
    if cell is None or cell["size"] is None:
        unknown.add(master)
        continue
    width, height = cell["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    shapes = [shape for pin in cell["pins"].values() for shape in pin["shapes"]] + cell["obs"]
    for layer in {layer for layer, _ in shapes if layer in routing}:
        box = extent.setdefault(layer, [x, y, x + width, y + height])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
verdict("cell views", not unknown, f"{len(unknown)} masters without a LEF {sorted(unknown)[:5]}")

obstructions = {}
for layer, rect in macro["obs"]:
    obstructions.setdefault(layer, []).append(placed(rect))
for layer in routing:
    if layer not in extent:
        continue
    gaps = uncovered(extent[layer], obstructions.get(layer, []))
    area = sum((g[2] - g[0]) * (g[3] - g[1]) for g in gaps) / dbu / dbu
    verdict(f"obstruction {layer}", not gaps,
            f"used over {box_text(extent[layer])}, {len(obstructions.get(layer, []))} obstructions, "
            f"{area:.3f} um2 open {[box_text(g) for g in gaps[:2]]}")
free = [layer for layer in routing if layer not in extent]
blocked = [layer for layer in free if layer in obstructions]
verdict("free layers", not blocked, f"the block leaves {' '.join(free) or 'no layer'} free, obstructed {blocked}")

print(f"lef check: {failures} failed")
sys.exit(1 if failures else 0)
