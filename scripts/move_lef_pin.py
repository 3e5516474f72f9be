#!/usr/bin/env python3
"""Writes a copy of a block LEF with one pin moved or renamed, so that the LEF check is seen to fail."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("pin")
parser.add_argument("--dx", type=float, default=0.0, help="microns")
parser.add_argument("--dy", type=float, default=0.0, help="microns")
parser.add_argument("--rename", help="a new name for the pin")
args = parser.parse_args()

inside = False
moved = 0
renamed = 0
lines = []
for line in open(args.source):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        inside = True
        if args.rename:
            line = line.replace(args.pin, args.rename, 1)
            renamed += 1
    elif inside and words[:2] == ["END", args.pin]:
        inside = False
        if args.rename:
            line = line.replace(args.pin, args.rename, 1)
            renamed += 1
    elif inside and (args.dx or args.dy) and words[:1] == ["RECT"]:
        match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        line = f"{match.group(1)}{x1 + args.dx:g} {y1 + args.dy:g} {x2 + args.dx:g} {y2 + args.dy:g}{match.group(6)}\n"
        moved += 1
    lines.append(line)

if not moved and renamed != 2:
    sys.exit(f"pin {args.pin} not found in {args.source}")
open(args.target, "w").writelines(lines)
change = f"renamed to {args.rename}" if args.rename else f"moved by {args.dx:g} {args.dy:g} um ({moved} shapes)"
print(f"pin {args.pin} {change} in {args.target}")
