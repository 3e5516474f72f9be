#!/usr/bin/env python3
"""Checks that the resistors of every net in a SPEF file join all of the net's pins into one piece."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("--show", type=int, default=5, help="nets in pieces to print")
args = parser.parse_args()

names = {}
nets = 0
broken = []
net = None
pins = []
parent = {}
part = None


def find(node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def close():
    global nets
    if net is None:
        return
    nets += 1
    if len(pins) > 1 and len({find(pin) for pin in pins}) > 1:
        broken.append((net, len({find(pin) for pin in pins}), len(pins)))


try:
    with open(args.spef) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if part is None and len(words) == 2 and re.match(r"^\*\d+$", words[0]) and not line.startswith("*D_NET"):
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                close()
                net, pins, parent, part = names.get(words[1], words[1]), [], {}, None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
            elif words[0] == "*END":
                part = None
            elif part == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif part == "*RES" and len(words) >= 4:
                parent[find(words[1])] = find(words[2])
    close()
except OSError as error:
    print(f"FAIL input {error}")
    sys.exit(1)

if not nets:
    print(f"FAIL input no net in {args.spef}")
    sys.exit(1)
for name, pieces, count in broken[:args.show]:
    print(f"  {name}: {count} pins in {pieces} pieces")
print(f"{'FAIL' if broken else 'PASS'} spef {len(broken)} of {nets} nets in pieces, in {args.spef}")
sys.exit(1 if broken else 0)
