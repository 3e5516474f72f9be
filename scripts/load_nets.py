#!/usr/bin/env python3
"""Adds a grounded capacitance at the driver of every SPEF net whose name matches a pattern."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("pattern")
parser.add_argument("picofarads", type=float)
parser.add_argument("out")
args = parser.parse_args()

pattern = re.compile(args.pattern)
names = {}
matched = set()
loaded = 0
net = None
with open(args.spef) as source, open(args.out, "w") as target:
    section = None
    for line in source:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            section = None
            net = fields[1] if fields[1] in matched else None
            if net:
                line = f"*D_NET {net} {float(fields[2]) + args.picofarads:g}\n"
        elif section == "names" and len(fields) == 2 and fields[0].startswith("*"):
            if pattern.search(fields[1].replace("\\", "")):
                matched.add(fields[0])
        elif net and line.startswith("*CAP"):
            target.write(line)
            line = f"0 {driver} {args.picofarads:g}\n"
            loaded += 1
            net = None
        elif net and line.startswith("*I ") and fields[2] == "O":
            driver = fields[1]
        target.write(line)

print(f"{loaded} of {len(matched)} matching nets loaded with {args.picofarads:g} pF")
if loaded == 0:
    raise SystemExit("no net matched or none had a driver")
