#!/usr/bin/env python3
"""Copies the RTL into a scratch folder with one reset assignment deleted, so that the reset check is seen to fail."""
import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--file", required=True)
parser.add_argument("--line", required=True)
parser.add_argument("sources", nargs="+")
args = parser.parse_args()

if args.file not in args.sources:
    sys.exit("%s is not among the sources" % args.file)
os.makedirs(args.out, exist_ok=True)
copies = []
for source in args.sources:
    target = os.path.join(args.out, os.path.basename(source))
    shutil.copyfile(source, target)
    copies.append(target)

target = os.path.join(args.out, os.path.basename(args.file))
lines = open(target).read().split("\n")
hits = [number for number, line in enumerate(lines) if line.strip() == args.line]
if len(hits) != 1:
    sys.exit("'%s' found %d times in %s, not once" % (args.line, len(hits), args.file))
del lines[hits[0]]
open(target, "w").write("\n".join(lines))
open(os.path.join(args.out, "sources.f"), "w").write("\n".join(copies) + "\n")
print("deleted line %d of %s: %s" % (hits[0] + 1, args.file, args.line))
