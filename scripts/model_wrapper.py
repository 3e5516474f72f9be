#!/usr/bin/env python3
"""Writes a netlist that holds one instance of the block with every port brought out, so that a timer can
time the block's Liberty view as a chip would see it."""
import re
import sys

netlist, top, target = sys.argv[1], sys.argv[2], sys.argv[3]

declarations = []
names = []
inside = False
for line in open(netlist):
    words = line.split()
    if words[:2] == ["module", top] or (words and words[0] == "module" and words[1].startswith(top + "(")):
        inside = True
        continue
    if not inside:
        continue
    match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;\s]+)\s*;", line)
    if match:
        declarations.append(f" {match.group(1)} {match.group(2) or ''}{match.group(3)};")
        names.append(match.group(3))
    elif words and words[0] in ("wire", "endmodule") or re.match(r"\s*\S+\s+\S+\s*\(", line):
        break
if not names:
    sys.exit(f"no ports of module {top} in {netlist}")

with open(target, "w") as out:
    out.write(f"module {top}_model ({', '.join(names)});\n")
    out.write("\n".join(declarations) + "\n\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    out.write(f" {top} block (\n    {connections});\nendmodule\n")
print(f"{len(names)} ports of {top} brought out in {target}")
