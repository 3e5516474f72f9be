#!/usr/bin/env python3
"""Gives one functional instance of a DEF a spare cell's name, to show that the spare rules reject it."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="placed or routed DEF")
parser.add_argument("out")
parser.add_argument("--instance", required=True, help="instance to rename")
parser.add_argument("--name", default="spare_x00_y00_sdfrbpq_1_9")
args = parser.parse_args()

text = open(args.layout).read()
escaped = re.escape(args.instance)
component = re.compile(r"^(\s*- )" + escaped + r"( \S+ \+)", re.M)
if len(component.findall(text)) != 1:
    sys.exit(f"{args.instance} is not one component of {args.layout}")
text = component.sub(lambda match: match.group(1) + args.name + match.group(2), text)
pins = re.compile(r"\( " + escaped + r" (\S+) \)")
count = len(pins.findall(text))
text = pins.sub(lambda match: f"( {args.name} {match.group(1)} )", text)
open(args.out, "w").write(text)
print(f"{args.instance} is now {args.name}, on {count} net pins")
