#!/usr/bin/env python3
"""Lists what differs between two DEF files of one layout: cells, pins, special nets, nets' connections,
their wires and vias by layer, and fill by layer."""
import argparse
import re
import sys
from collections import defaultdict


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "FILLS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]


def net_items(body):
    nets = {}
    for statement in statements(body):
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = " ".join(head.split("+")[0].split()[2:])
        shapes = set()
        for part in re.split(r"\s+NEW\s+", routing.strip()) if routing.strip() else []:
            shapes.add(" ".join(part.split()))
        nets[name] = (pins, shapes)
    return nets


def shape_layers(shape, vias):
    tokens = shape.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in vias:
            layers |= vias[token]
        elif re.match(r"^[A-Za-z]\w*$", token) and token not in ("TAPER", "MASK", "RECT", "TAPERRULE"):
            raise SystemExit(f"FAIL via {token} is in neither the DEF nor the technology LEF")
    return layers


def lef_vias(path):
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END \1", open(path).read(), re.S | re.M | re.I):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M))
    return vias


def via_layers(text):
    vias = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text, re.S | re.M):
        name, body = match.groups()
        vias[name] = set(re.findall(r"\+ (?:LAYERS|RECT) (\S+)", body))
    return vias


def fills(body):
    by_layer = defaultdict(set)
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s*- LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            by_layer[layer].add(rect)
    return by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    before = sections(args.start)
    after = sections(args.final)
    lines = []
    changed_layers = defaultdict(int)

    cells_before = {s.split()[1]: " ".join(s.split()[2:]) for s in statements(before["COMPONENTS"])}
    cells_after = {s.split()[1]: " ".join(s.split()[2:]) for s in statements(after["COMPONENTS"])}
    for name in sorted(set(cells_before) | set(cells_after)):
        if cells_before.get(name) != cells_after.get(name):
            lines.append(f"cell {name}: {cells_before.get(name)} -> {cells_after.get(name)}")
            changed_layers["cells"] += 1
    if before["PINS"] != after["PINS"]:
        lines.append("pins differ")
        changed_layers["pins"] += 1
    if before["SPECIALNETS"] != after["SPECIALNETS"]:
        lines.append("special nets differ")
        changed_layers["special nets"] += 1

    vias = lef_vias(args.tech_lef)
    vias.update(via_layers(open(args.start).read().split("\nCOMPONENTS")[0]))
    nets_before = net_items(before["NETS"])
    nets_after = net_items(after["NETS"])
    for name in sorted(set(nets_before) | set(nets_after)):
        pins_before, shapes_before = nets_before.get(name, ("", set()))
        pins_after, shapes_after = nets_after.get(name, ("", set()))
        if (pins_before, shapes_before) == (pins_after, shapes_after):
            continue
        layers = defaultdict(lambda: [0, 0])
        for shape in shapes_before - shapes_after:
            for layer in shape_layers(shape, vias):
                layers[layer][0] += 1
        for shape in shapes_after - shapes_before:
            for layer in shape_layers(shape, vias):
                layers[layer][1] += 1
        for layer in layers:
            changed_layers[layer] += 1
        summary = ", ".join(f"{layer} -{removed} +{added}" for layer, (removed, added) in sorted(layers.items()))
        connections = "" if pins_before == pins_after else " (connections changed)"
        lines.append(f"net {name}{connections}: {summary}")

    fills_before = fills(before["FILLS"])
    fills_after = fills(after["FILLS"])
    for layer in sorted(set(fills_before) | set(fills_after)):
        removed = len(fills_before[layer] - fills_after[layer])
        added = len(fills_after[layer] - fills_before[layer])
        if removed or added:
            lines.append(f"fill {layer}: -{removed} +{added} of {len(fills_before[layer])}")
            changed_layers[layer] += 1

    nets_changed = sum(1 for line in lines if line.startswith("net "))
    lines.append(f"nets changed {nets_changed}")
    lines.append("layers changed " + (", ".join(sorted(changed_layers)) or "none"))
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
