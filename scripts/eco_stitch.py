#!/usr/bin/env python3
"""The scan stitching log of a patched layout: release 1.0's chains, less the flip-flops that the patch removed."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--order", required=True, help="release 1.0's chains, flip-flop by flip-flop, from scan_chains.py")
parser.add_argument("--stitch-log", required=True)
parser.add_argument("--removed", required=True, help="the patch's report, whose list 'removed' names registers")
parser.add_argument("--out", required=True)
args = parser.parse_args()

chains = {}
for line in open(args.order):
    chain, index, flop = line.split()
    chains.setdefault(int(chain), []).append((int(index), flop))
removed = set(json.load(open(args.removed))["removed"])

line_format = re.compile(r"^scan chain (\d+): (\d+) (\w+) flip-flops, ends at (\S+)")
written = 0
taken = set()
with open(args.out, "w") as out:
    for line in open(args.stitch_log):
        match = line_format.match(line)
        if not match:
            continue
        k = int(match.group(1))
        flops = [flop for _, flop in sorted(chains.get(k, []))]
        if len(flops) != int(match.group(2)):
            sys.exit(f"chain {k} holds {len(flops)} flip-flops in the order and {match.group(2)} in the log")
        kept = [flop for flop in flops if re.sub(r"\$_[A-Z0-9_]+_$", "", flop) not in removed]
        taken |= {flop for flop in flops if flop not in kept}
        last = re.sub(r"([\[\]])", r"\\\1", kept[-1])
        out.write(f"scan chain {k}: {len(kept)} {match.group(3)} flip-flops, ends at {last}\n")
        written += 1
if written == 0:
    sys.exit(f"no chain in {args.stitch_log}")
missing = removed - {re.sub(r"\$_[A-Z0-9_]+_$", "", flop) for flop in taken}
if missing:
    sys.exit("removed registers on no chain: " + " ".join(sorted(missing)))
print(f"{written} chains, {len(taken)} flip-flops taken out")
