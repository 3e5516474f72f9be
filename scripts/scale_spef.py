#!/usr/bin/env python3
"""Scales every resistance and capacitance of a SPEF file by one factor."""
import sys

scale, source, target = float(sys.argv[1]), sys.argv[2], sys.argv[3]
section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * scale:.6g}\n"
        elif section in ("*CAP", "*RES") and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * scale:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
