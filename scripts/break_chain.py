#!/usr/bin/env python3
"""Writes a copy of a gate netlist with one scan chain cut in the middle, so that the scan check is seen to fail."""
import re
import sys

netlist, order, chain, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
flops = [line.split(None, 2)[2].strip() for line in open(order) if int(line.split()[0]) == chain]
if len(flops) < 3:
    sys.exit("chain %d has %d flip-flops in %s" % (chain, len(flops), order))
flop = flops[len(flops) // 2]

# the flop's scan input is tied low, so the chain's first half ends nowhere and its second half shifts zeros
text = open(netlist).read()
name = re.escape("\\" + flop + " ") if re.search(r"[^\w$]", flop) else re.escape(flop) + r"\s"
instance = re.compile(r"(\bsg13g2_sdf\w+\s+" + name + r"[^;]*?\.SCD\()([^)]*?\s*)(\))", re.S)
text, count = instance.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
if count != 1:
    sys.exit("%s found %d times in %s" % (flop, count, netlist))
open(target, "w").write(text)
print("chain %d cut at flip-flop %d of %d, %s" % (chain, len(flops) // 2, len(flops), flop))
