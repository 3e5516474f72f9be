#!/usr/bin/env python3
"""Functional patch of a routed layout: the fan-in cones of the registers whose next state changed,
taken from the new netlist and written as a layout script that rebuilds them in the database."""
import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
parser.add_argument("--layout", required=True, help="netlist written from the released layout")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--changed", required=True, help="registers whose next state changed, and removed ones, from the equivalence run")
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# cell pins and directions
directions = collections.defaultdict(dict)
sequential = set()
for path in args.liberty:
    cell = None
    pin = None
    depth = 0
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
        if match:
            cell = match.group(1)
        match = re.match(r"pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", stripped)
        if match and cell:
            pin = match.group(1)
        match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
        if match and cell and pin:
            directions[cell][pin] = match.group(1)
        if cell and re.match(r"(ff|latch|statetable)\s*\(", stripped):
            sequential.add(cell)

token = re.compile(r"\\\S+\s|\\\S+$|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S")


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Cells as name -> (cell, {pin: net}), and the top's ports."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [t for t in token.findall(text)]
    cells = {}
    ports = {}
    assigns = []
    position = 0
    while position < len(tokens):
        word = tokens[position].strip()
        if word in ("input", "output"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            port = name_of(tokens[position])
            bits = [f"{port}[{k}]" for k in range(min(width), max(width) + 1)] if width else [port]
            for bit in bits:
                ports[bit] = word
            position += 1
            continue
        if word == "assign":
            end = tokens.index(";", position)
            assigns.append(" ".join(t.strip() for t in tokens[position + 1:end]))
            position = end + 1
            continue
        if word in directions and position + 2 < len(tokens) and tokens[position + 2].strip() == "(":
            kind = word
            instance = name_of(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position].strip() != ")":
                if tokens[position].strip() == ".":
                    pin = tokens[position + 1].strip()
                    assert tokens[position + 2].strip() == "("
                    position += 3
                    parts = []
                    while tokens[position].strip() != ")":
                        parts.append(tokens[position].strip())
                        position += 1
                    net = name_of("".join(parts)) if parts else None
                    if net:
                        pins[pin] = net
                position += 1
                if tokens[position].strip() == ",":
                    position += 1
            cells[instance] = (kind, pins)
            position += 1
            continue
        position += 1
    if assigns:
        sys.exit(f"{path}: assign statements are not handled ({assigns[0]})")
    return cells, ports


def drivers_of(cells, ports):
    drivers = {}
    for instance, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if directions[kind].get(pin) == "output":
                drivers[net] = (instance, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    return drivers


def is_boundary(kind):
    return kind in sequential or kind.startswith("RM_IHPSG13_")


def leaf_name(cells, instance, pin):
    """A cone's input in terms that both netlists share: a register's or macro's output, or a port."""
    if instance == "port":
        return f"port {pin}"
    return f"{register_name(instance)} {pin}"


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


old_cells, old_ports = read_netlist(args.old)
new_cells, new_ports = read_netlist(args.new)
layout_cells, layout_ports = read_netlist(args.layout)
if old_ports != new_ports:
    sys.exit("the new netlist's ports differ from the released one's")

old_drivers = drivers_of(old_cells, old_ports)
new_drivers = drivers_of(new_cells, new_ports)

old_registers = {register_name(i): i for i, (k, _) in old_cells.items() if k in sequential}
new_registers = {register_name(i): i for i, (k, _) in new_cells.items() if k in sequential}
layout_registers = {register_name(i): i for i, (k, _) in layout_cells.items() if k in sequential}
removed = sorted(set(old_registers) - set(new_registers))
added = sorted(set(new_registers) - set(old_registers))
if added:
    sys.exit("registers that the released netlist lacks: " + " ".join(added))


def cone_leaves(cells, drivers, net):
    """Registers, macros and ports that a net depends on within one clock cycle."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = drivers.get(current)
        if source is None:
            continue
        instance, pin = source
        if instance == "port" or is_boundary(cells[instance][0]):
            found.add(leaf_name(cells, instance, pin).split()[0])
            continue
        kind, pins = cells[instance]
        stack.extend(n for p, n in pins.items() if directions[kind].get(p) == "input")
    return found


# registers whose next state differs, and those whose released cone reads a removed register
reported = json.load(open(args.changed))
if sorted(reported["removed"]) != removed:
    sys.exit("the equivalence run's unpaired registers %s are not the removed ones %s" % (reported["removed"], removed))
changed = set(reported["changed"])
for register, instance in old_registers.items():
    if register in new_registers and "D" in old_cells[instance][1]:
        if cone_leaves(old_cells, old_drivers, old_cells[instance][1]["D"]) & set(removed):
            changed.add(register)
changed = sorted(changed)
unknown = [r for r in changed if r not in new_registers or "D" not in new_cells[new_registers[r]][1]]
if unknown:
    sys.exit("changed registers that the new netlist lacks or that have no D pin: " + " ".join(unknown))
missing = [r for r in changed + removed if r not in layout_registers]
if missing:
    sys.exit("registers that the layout lacks: " + " ".join(missing))

# the cones to copy: every cell between a changed register's D pin and the registers, macros and ports
cone = []
seen = set()
leaves = {}
roots = {}
for register in changed:
    instance = new_registers[register]
    net = new_cells[instance][1]["D"]
    roots[register] = net
    stack = [net]
    while stack:
        current = stack.pop()
        source = new_drivers.get(current)
        if source is None:
            sys.exit(f"net {current} in the cone of {register} has no driver")
        driver, pin = source
        if driver == "port" or is_boundary(new_cells[driver][0]):
            leaves[current] = (driver, pin)
            continue
        if driver in seen:
            continue
        seen.add(driver)
        cone.append(driver)
        kind, pins = new_cells[driver]
        stack.extend(n for p, n in pins.items() if directions[kind].get(p) == "input")


def tcl_quote(text):
    """A layout name in braces: the database keeps brackets that are no bus index escaped."""
    return "{" + re.sub(r"([\[\]])", r"\\\1", text) + "}"


nets = {}


def eco_net(net):
    if net not in nets:
        nets[net] = f"eco_net_{len(nets)}"
    return nets[net]


lines = ["# generated by scripts/eco_cones.py; cones of the changed registers, taken from the new netlist", ""]
lines.append(f"set eco_changed {{{' '.join(tcl_quote(layout_registers[r]) for r in changed)}}}")
lines.append(f"set eco_removed {{{' '.join(tcl_quote(layout_registers[r]) for r in removed)}}}")
lines.append("")
lines.append("# cone inputs: register and macro outputs and ports of the layout")
for net, (driver, pin) in sorted(leaves.items()):
    if driver == "port":
        lines.append(f"eco_leaf {nets.setdefault(net, f'eco_net_{len(nets)}')} port {{{pin}}} {{}}")
    else:
        kind = new_cells[driver][0]
        name = register_name(driver)
        if kind in sequential:
            if name not in layout_registers:
                sys.exit(f"cone input {name} is not a register of the layout")
            target = layout_registers[name]
        else:
            if driver not in layout_cells:
                sys.exit(f"cone input {driver} is not in the layout")
            target = driver
        lines.append(f"eco_leaf {nets.setdefault(net, f'eco_net_{len(nets)}')} inst {tcl_quote(target)} {pin}")
lines.append("")
lines.append("# cells of the cones")
for index, instance in enumerate(sorted(cone)):
    kind, pins = new_cells[instance]
    connections = " ".join(f"{pin} {eco_net(net)}" for pin, net in sorted(pins.items()))
    lines.append(f"eco_cell eco_cell_{index} {kind} {{{connections}}}")
lines.append("")
lines.append("# changed registers onto their new cones")
for register in changed:
    lines.append(f"eco_register {tcl_quote(layout_registers[register])} {eco_net(roots[register])}")
open(args.tcl, "w").write("\n".join(lines) + "\n")

summary = {
    "changed": changed,
    "removed": removed,
    "cone_cells": len(cone),
    "cone_inputs": len(leaves),
    "cells_by_kind": dict(collections.Counter(new_cells[i][0] for i in cone)),
}
json.dump(summary, open(args.report, "w"), indent=1)
print(f"{len(changed)} changed registers, {len(removed)} removed; {len(cone)} cells and {len(leaves)} inputs in the cones")
