#!/usr/bin/env python3
"""Counts the cells of a gate netlist: all cells, and logic cells without buffers and ties."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
body = re.sub(r"//.*", "", text)
body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
counts = collections.Counter()
for match in re.finditer(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|\w+)\s*\(", body, re.M):
    cell = match.group(1)
    if cell in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"):
        continue
    counts[cell] += 1
if not counts:
    sys.exit("no cells found in " + sys.argv[1])

buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|dlygate)", cell))
ties = sum(n for cell, n in counts.items() if re.match(r"sg13g2_tie", cell))
macros = sum(n for cell, n in counts.items() if cell.startswith("RM_IHPSG13_"))
registers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
clock_gates = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?lgcp", cell))
total = sum(counts.values())
print("| count | cells |")
print("|---|---|")
print("| all cells | %d |" % total)
print("| logic cells (no buffers or ties) | %d |" % (total - buffers - ties))
print("| buffers | %d |" % buffers)
print("| ties | %d |" % ties)
print("| registers | %d |" % registers)
print("| clock gates | %d |" % clock_gates)
print("| macros | %d |" % macros)
