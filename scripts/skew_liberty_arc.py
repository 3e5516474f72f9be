#!/usr/bin/env python3
"""Writes a copy of a block's Liberty view with the values of one pin's timing arc shifted, so that the
Liberty check is seen to fail."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("pin")
parser.add_argument("timing_type", help="such as setup_rising or rising_edge")
parser.add_argument("shift", type=float, help="ns added to every value of the arc's tables")
args = parser.parse_args()

lines = open(args.source).readlines()
pin_line = None
for number, line in enumerate(lines):
    if re.match(rf'\s*pin\("?{re.escape(args.pin)}"?\)\s*{{', line):
        pin_line = number
        break
if pin_line is None:
    sys.exit(f"pin {args.pin} not found in {args.source}")

# the timing group of that type within the pin, and the values of its tables
depth = 0
group_start = None
changed = 0
number = pin_line
while number < len(lines):
    line = lines[number]
    if number > pin_line and depth == 1 and re.match(r"\s*timing\(\)\s*{", line):
        group_start = number
    if group_start is not None and f"timing_type : {args.timing_type};" in line:
        cursor = group_start
        inner = 0
        while True:
            text = lines[cursor]
            if "values(" in text or (inner and text.lstrip().startswith('"')):
                lines[cursor] = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                       lambda match: f"{float(match.group(0)) + args.shift:.5f}", text)
                changed += 1
            inner += text.count("{") - text.count("}")
            if inner == 0 and cursor > group_start:
                break
            cursor += 1
        break
    depth += line.count("{") - line.count("}")
    if depth == 0 and number > pin_line:
        break
    number += 1

if not changed:
    sys.exit(f"no {args.timing_type} arc on pin {args.pin} in {args.source}")
open(args.target, "w").writelines(lines)
print(f"{args.timing_type} of {args.pin} shifted by {args.shift:+g} ns on {changed} lines in {args.target}")
