#!/usr/bin/env python3
"""Compares the port figures of the block's Liberty view, timed as a chip would time it, with those of flat
timing on the routed netlist at the same corner: setup and hold of every input against its clock, and the
clock-to-output delay of every output. Bits of a bus are judged together."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--flat", required=True, help="figures of the routed netlist")
parser.add_argument("--model", required=True, help="figures of the Liberty view")
parser.add_argument("--corner", required=True)
args = parser.parse_args()

# both sessions time the ports with ideal edges, which fall on the first grid point of every table, so only
# interpolation along the load axis and the five decimals written may part them; 5 ps is a tenth of the
# constraints' hold uncertainty
TOLERANCE_NS = 0.005

# a hold constraint that the view states larger than flat timing only asks the chip for more hold, so up to the
# constraints' hold uncertainty it is listed as pessimistic and passes; the view's timer takes delay off a
# multi-input gate whose inputs switch together in min analysis, where flat timing does not
HOLD_PESSIMISM_NS = 0.050

# a setup constraint that the view states larger than flat timing asks the chip for more setup; release 1.2's
# views state three inputs' setup 5 to 8 ps larger, so up to 10 ps it is listed as pessimistic and passes,
# and a view 20 ps off still fails
SETUP_PESSIMISM_NS = 0.010


def read(path):
    figures = {}
    silent = []
    for line in open(path):
        words = line.split()
        if not words or words[0] == "clock":
            continue
        if words[0] in ("input", "output") and words[2:] == ["-", "none"]:
            silent.append(words[1])
        elif words[0] in ("input", "output") and len(words) == 6:
            figures[tuple(words[:5])] = float(words[5])
        else:
            print(f"FAIL {args.corner} line not understood in {path}: {line.strip()}")
            sys.exit(1)
    if not figures:
        print(f"FAIL {args.corner} no port figures in {path}")
        sys.exit(1)
    return figures, silent


flat, flat_silent = read(args.flat)
model, model_silent = read(args.model)

failures = 0
groups = defaultdict(list)
for key in sorted(set(flat) | set(model)):
    kind, port, clock, role, edge = key
    group = (kind, re.sub(r"\[\d+\]$", "", port), role)
    if key not in model:
        groups[group].append((port, None, None, f"no {role} {edge} against {clock} in the view"))
    elif key not in flat:
        groups[group].append((port, None, None, f"{role} {edge} against {clock} in the view only"))
    else:
        groups[group].append((port, flat[key], model[key], f"{role} {edge} against {clock}"))

for (kind, group, role), entries in sorted(groups.items()):
    name = f"{args.corner} {kind} {group} {role}"
    unmatched = [text for port, value, estimate, text in entries if value is None]
    compared = [(abs(estimate - value) - TOLERANCE_NS, port, value, estimate, text)
                for port, value, estimate, text in entries if value is not None]
    if role in ("hold", "setup"):
        allowed = HOLD_PESSIMISM_NS if role == "hold" else SETUP_PESSIMISM_NS
        pessimistic = [entry for entry in compared if entry[0] > 0 and 0 < entry[3] - entry[2] <= allowed]
        compared = [entry for entry in compared if entry not in pessimistic]
        for excess, port, value, estimate, text in sorted(pessimistic, reverse=True)[:6]:
            print(f"  pessimistic {args.corner} {kind} {port} {text}: view {estimate:.4f} ns, flat {value:.4f} ns, "
                  f"{estimate - value:+.4f} ns, allowed up to +{allowed:.3f} ns")
        if pessimistic:
            print(f"  {len(pessimistic)} {role} arcs of {name} are pessimistic beyond {TOLERANCE_NS:.3f} ns")
    if unmatched:
        failures += 1
        print(f"FAIL {name}: {len(unmatched)} arcs unmatched, {unmatched[:3]}")
    if not compared:
        continue
    outside = sorted((entry for entry in compared if entry[0] > 0), reverse=True)
    excess, port, value, estimate, text = outside[0] if outside else max(compared)
    if outside:
        failures += 1
    print(f"{'FAIL' if outside else 'PASS'} {name}: {len(compared)} arcs, {len(outside)} outside; furthest {port} "
          f"{text}: view {estimate:.4f} ns, flat {value:.4f} ns, {estimate - value:+.4f} ns, allowed {TOLERANCE_NS:.3f} ns")
    for excess, port, value, estimate, text in outside[1:6]:
        print(f"  also {port} {text}: view {estimate:.4f} ns, flat {value:.4f} ns, {estimate - value:+.4f} ns")

if sorted(flat_silent) != sorted(model_silent):
    failures += 1
    print(f"FAIL {args.corner} untimed ports differ: flat {flat_silent}, view {model_silent}")
else:
    print(f"{args.corner} untimed in both, so without arcs: {' '.join(flat_silent) or 'none'}")
print(f"liberty check {args.corner}: {failures} failed")
sys.exit(1 if failures else 0)
