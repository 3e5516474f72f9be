#!/usr/bin/env python3
"""Writes the block's pin table, a reStructuredText list-table, from its abstract LEF, the routed DEF and the
constraints: name (bus bits grouped where their indices run on), direction, edge, layer, position along the
edge and the clock that each is timed against."""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

from layout_views import Def, Lef, ParseError

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--def", dest="layout", required=True, help="the routed layout")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--sdc", required=True, help="the functional constraints")
parser.add_argument("--out", required=True)
parser.add_argument("--gap", type=float, default=20.0, help="microns between bus bits that start a new row")
args = parser.parse_args()

# the constraints are read by Tcl itself, with every command but the port delays left idle
SDC_READER = r"""
set delays {}
proc get_ports {args} { return [lindex $args end] }
proc get_clocks {args} { return [lindex $args end] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc mean_clock_arrival {args} { return 0.0 }
proc record {kind words} {
  set index [lsearch -exact $words -clock]
  if {$index < 0} { error "$kind without -clock: $words" }
  foreach pattern [lindex $words end] { lappend ::delays [list $kind [lindex $words $index+1] $pattern] }
}
proc create_clock {args} {
  set index [lsearch -exact $args -name]
  foreach pattern [lindex $args end] { lappend ::delays [list clock [lindex $args $index+1] $pattern] }
}
proc set_input_delay {args} { record input $args }
proc set_output_delay {args} { record output $args }
rename source original_source
proc source {file} {
  if {[file pathtype $file] eq "absolute"} return
  uplevel #0 [list original_source $file]
}
proc unknown {args} { return "" }
source [lindex $argv 0]
foreach delay $delays { puts $delay }
"""


def read_delays(sdc):
    result = subprocess.run(["tclsh", "/dev/stdin", sdc], input=SDC_READER, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"{sdc}: {result.stderr.strip()}")
    delays = []
    for line in result.stdout.splitlines():
        kind, clock, pattern = line.split(None, 2)
        regex = re.escape(pattern.strip("{}")).replace(r"\*", ".*")
        delays.append((kind, clock, re.compile(regex + "$")))
    if not delays:
        sys.exit(f"no set_input_delay or set_output_delay in {sdc}")
    return delays


def dbu_of(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    sys.exit(f"{path} has no UNITS DISTANCE MICRONS")


dbu = dbu_of(args.layout)
try:
    library = Lef(dbu).read(args.tech_lef)
    block = Lef(dbu).read(args.lef, strict=True)
    layout = Def(args.layout, library)
except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
    sys.exit(str(error))
macro = block.macros.get(layout.design)
if macro is None:
    sys.exit(f"{args.lef} holds no macro {layout.design}")
width, height = macro["size"]
delays = read_delays(args.sdc)


def microns(value):
    return f"{value / dbu:.2f}"


def edges_of(shapes):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0:
            found.add("west")
        if x1 >= width:
            found.add("east")
        if y0 <= 0:
            found.add("south")
        if y1 >= height:
            found.add("north")
    return found


# one entry a pin, from the LEF, with the DEF's word on the same pin
pins = {}
for name, pin in macro["pins"].items():
    shapes = [(layer, (r[0] + macro["origin"][0], r[1] + macro["origin"][1],
                       r[2] + macro["origin"][0], r[3] + macro["origin"][1])) for layer, r in pin["shapes"]]
    other = layout.pins.get(name)
    if other is None or other["direction"] != pin["direction"]:
        sys.exit(f"pin {name} differs between {args.lef} and {args.layout}: run the LEF check")
    if pin["use"] in ("POWER", "GROUND"):
        pins[name] = {"direction": pin["direction"].lower(), "supply": True, "shapes": shapes}
        continue
    edges = edges_of(shapes)
    layers = sorted({layer for layer, _ in shapes})
    if len(edges) != 1 or len(layers) != 1:
        sys.exit(f"pin {name} lies on edges {sorted(edges)} and layers {layers}, wants one of each")
    edge = edges.pop()
    along = [(r[1], r[3]) if edge in ("west", "east") else (r[0], r[2]) for _, r in shapes]
    kind = "input" if pin["direction"] == "INPUT" else "output"
    clocks = sorted({clock for which, clock, regex in delays if which == kind and regex.match(name)})
    clocks += [f"is clock {clock}" for which, clock, regex in delays if which == "clock" and regex.match(name)]
    pins[name] = {"direction": pin["direction"].lower(), "supply": False, "edge": edge, "layer": layers[0],
                  "low": min(low for low, _ in along), "high": max(high for _, high in along), "clocks": clocks}

# bus bits with the same edge, layer, direction and clocks, in clusters along the edge, then in runs of
# indices that follow on
rows = []
buses = defaultdict(list)
for name, pin in pins.items():
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and not pin["supply"]:
        key = (match.group(1), pin["edge"], pin["layer"], pin["direction"], tuple(pin["clocks"]))
        buses[key].append((int(match.group(2)), pin))
    else:
        rows.append((name, pin))
for key, bits in buses.items():
    bits.sort(key=lambda bit: bit[1]["low"])
    clusters = [[bits[0]]]
    for bit in bits[1:]:
        if bit[1]["low"] - max(p["high"] for _, p in clusters[-1]) > args.gap * dbu:
            clusters.append([])
        clusters[-1].append(bit)
    for cluster in clusters:
        cluster.sort(key=lambda bit: bit[0])
        runs = [[cluster[0]]]
        for bit in cluster[1:]:
            if bit[0] != runs[-1][-1][0] + 1:
                runs.append([])
            runs[-1].append(bit)
        for run in runs:
            low_index, high_index = run[0][0], run[-1][0]
            label = f"{key[0]}[{high_index}:{low_index}]" if high_index != low_index else f"{key[0]}[{low_index}]"
            rows.append((label, dict(run[0][1], low=min(p["low"] for _, p in run), high=max(p["high"] for _, p in run))))

order = {"west": 0, "south": 1, "east": 2, "north": 3}
rows.sort(key=lambda row: (row[1]["supply"], order.get(row[1].get("edge"), 4), row[1].get("low", 0), row[0]))

header = ["pin", "direction", "edge", "layer", "position (um)", "timed against"]
table = []
for name, pin in rows:
    if pin["supply"]:
        centres = sorted({(r[0] + r[2]) // 2 for layer, r in pin["shapes"] if r[3] - r[1] >= height})
        steps = sorted({b - a for a, b in zip(centres, centres[1:])})
        pitch = f", every {microns(steps[0])}" if len(steps) == 1 else ""
        layers = " ".join(sorted({layer for layer, _ in pin["shapes"]}))
        table.append([f"``{name}``", pin["direction"], "full height", layers,
                      f"{len(centres)} straps, x {microns(centres[0])} to {microns(centres[-1])}{pitch}"
                      if centres else "no full-height strap", "supply"])
        continue
    axis = "y" if pin["edge"] in ("west", "east") else "x"
    table.append([f"``{name}``", pin["direction"], pin["edge"], pin["layer"],
                  f"{axis} {microns(pin['low'])} to {microns(pin['high'])}",
                  ", ".join(pin["clocks"]) or "none (no port delay)"])

with open(args.out, "w") as out:
    out.write(f".. generated by scripts/pin_table.py from {os.path.basename(args.lef)}, "
              f"{os.path.basename(args.layout)} and {os.path.basename(args.sdc)}; do not edit\n\n")
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + table:
        out.write(f"   * - {row[0]}\n")
        for cell in row[1:]:
            out.write(f"     - {cell}\n")
print(f"{len(table)} rows for {len(pins)} pins written to {args.out}")
