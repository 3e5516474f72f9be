#!/usr/bin/env python3
"""Writes a copy of a SPEF file in which one net's resistances and capacitances are scaled, so that the
slack check of the hand-off views is seen to fail. The net is the most heavily loaded one on the worst
setup path of a scene in the flow's final timing report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True, help="the flow's final timing report")
parser.add_argument("--scene", default="func_slow")
parser.add_argument("--factor", type=float, default=8.0)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()


def worst_path_pins(report, scene):
    """Driver pins and their loads on the setup path of the scene with the least slack."""
    best = None
    path = None
    for line in open(report):
        if line.startswith("Startpoint:"):
            path = {"max": False, "scene": None, "pins": []}
        elif path is None:
            continue
        elif line.startswith("Path Type:"):
            path["max"] = line.split()[-1] == "max"
        elif line.startswith("Corner:"):
            path["scene"] = line.split()[-1]
        else:
            fields = line.split()
            match = re.match(r"\s*(\d+)\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\(", line)
            if match:
                path["pins"].append((float(match.group(2)), match.group(3)))
            elif fields[-2:] == ["slack", "(MET)"] or fields[-2:] == ["slack", "(VIOLATED)"]:
                if path["max"] and path["scene"] == scene and path["pins"]:
                    slack = float(fields[0])
                    if best is None or slack < best[0]:
                        best = (slack, path["pins"])
                path = None
    return best


found = worst_path_pins(args.report, args.scene)
if not found:
    sys.exit(f"no {args.scene} setup path with loads in {args.report}")
slack, pins = found
load, pin = max(pins)
instance, port = pin.rsplit("/", 1)
escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", instance)

# the instance's index in the name map, then the net that this pin drives
index = None
net = None
scaled = 0
section = None
with open(args.source) as lines, open(args.target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and len(fields) == 2 and fields[0].startswith("*") and fields[1] == escaped:
            index = fields[0]
        elif fields and fields[0] == "*D_NET":
            section = "net"
            header = line
            body = []
            continue
        if section == "net":
            body.append(line)
            if fields and fields[0] == "*END":
                driven = index is not None and any(
                    entry.split()[:3] == ["*I", f"{index}:{port}", "O"] for entry in body)
                if driven:
                    net = header.split()[1]
                    header = f"*D_NET {net} {float(header.split()[2]) * args.factor:.6g}\n"
                    part = None
                    for number, entry in enumerate(body):
                        parts = entry.split()
                        if parts and parts[0].startswith("*"):
                            part = parts[0]
                        elif part in ("*CAP", "*RES") and len(parts) in (3, 4):
                            parts[-1] = f"{float(parts[-1]) * args.factor:.6g}"
                            body[number] = " ".join(parts) + "\n"
                            scaled += 1
                out.write(header)
                out.writelines(body)
                section = None
            continue
        out.write(line)

if net is None:
    sys.exit(f"no net driven by {pin} in {args.source}")
print(f"net {net} driven by {pin} (load {load} pF, worst {args.scene} setup path, slack {slack} ns): "
      f"{scaled} values scaled by {args.factor:g} in {args.target}")
