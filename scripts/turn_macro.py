#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one SRAM turned, so that the floorplan check is seen to fail."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(-\s+u_full_mem0\S*\s+RM_IHPSG13_\S+\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)")
match = pattern.search(text)
if not match:
    sys.exit("u_full_mem0 not found in " + source)
turned = "FS" if match.group(2) != "FS" else "N"
text = text[:match.start(2)] + turned + text[match.end(2):]
open(target, "w").write(text)
print("u_full_mem0 turned from %s to %s in %s" % (match.group(2), turned, target))
