#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist and checks them against the stitching log."""
import argparse
import collections
import re
import sys

CHAINS = 8
HCLK_CHAIN = 7
BALANCE = 0.10

# the clk reset sequencing flip-flops, which the shift must drive to both values
SEQUENCING = ["u_reset_sync.u_port_sync.sync_stage1", "u_reset_sync.u_port_sync.sync_stage2",
              "u_reset_sync.entry_q", "u_reset_sync.block_q", "u_reset_sync.core_q", "u_reset_sync.port_q"]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--stitch-log", required=True)
parser.add_argument("--plusargs", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--used-spares", nargs="*", default=[], help="spare cells that a metal ECO wired into the logic")
parser.add_argument("--watch-module", help="module that hands the watched flip-flops' outputs to the testbench")
parser.add_argument("--watch", nargs="*", default=SEQUENCING, help="RTL names of the watched flip-flops")
args = parser.parse_args()

# netlist
text = open(args.netlist).read()
text = re.sub(r"//.*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|\S")
tokens = token.findall(text)


def bit_name(parts):
    return "".join(parts).lstrip("\\")


cells = {}
ports = {}
q_parts = {}
position = 0
while position < len(tokens):
    word = tokens[position]
    if word in ("input", "output"):
        position += 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        name = tokens[position].lstrip("\\")
        if width:
            for index in range(min(width), max(width) + 1):
                ports["%s[%d]" % (name, index)] = word
        else:
            ports[name] = word
        position += 1
        continue
    if word.startswith("sg13g2_") or word.startswith("RM_IHPSG13_"):
        kind = word
        name = tokens[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            parts = []
            depth = 1
            while True:
                piece = tokens[position]
                if piece == "(" or piece == "{":
                    depth += 1
                elif piece == ")" or piece == "}":
                    depth -= 1
                    if depth == 0:
                        break
                parts.append(piece)
                position += 1
            position += 1
            if tokens[position] == ",":
                position += 1
            if "{" not in parts and parts:
                pins[pin] = bit_name(parts)
                if pin == "Q":
                    q_parts[name] = parts
        cells[name] = (kind, pins)
        continue
    position += 1

if not cells:
    sys.exit("no cells found in " + args.netlist)

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
loads = collections.defaultdict(list)
driver = {}
for name, (kind, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS or pin.startswith("A_DOUT"):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def is_flop(kind):
    return kind.startswith("sg13g2_sdf")


def passes(kind):
    """output pin and inversion of a one-input cell that a scan path may pass"""
    if re.match(r"sg13g2_(buf|dlygate)", kind):
        return "X", 0
    if kind.startswith("sg13g2_inv"):
        return "Y", 1
    return None


def next_elements(net):
    """scan inputs and scan_out ports reached from a net through buffers and inverters"""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and ports.get(current) == "output":
            found.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            kind, pins = cells[name]
            if is_flop(kind) and pin == "SCD":
                found.append(("flop", name, inverted))
                continue
            step = passes(kind)
            if step and pin == "A" and step[0] in pins:
                pending.append((pins[step[0]], inverted ^ step[1]))
    return found


def clock_root(net):
    for depth in range(64):
        if ports.get(net) == "input":
            return net
        if net not in driver:
            return "undriven " + net
        name, pin = driver[net]
        kind, pins = cells[name]
        if kind.startswith("sg13g2_slgcp") or kind.startswith("sg13g2_lgcp"):
            net = pins.get("CLK")
        elif passes(kind):
            net = pins.get("A")
        else:
            return "%s (%s)" % (name, kind)
    return "too deep"


# chains
problems = []
chains = []
on_chain = set()
for k in range(CHAINS):
    flops = []
    inverted = 0
    net = "scan_in[%d]" % k
    while True:
        found = next_elements(net)
        if len(found) != 1:
            reached = " (%s)" % ", ".join(item[1] for item in found[:4]) if found else ""
            problems.append("chain %d: after %d flip-flops the path from %s reaches %d scan inputs or ports%s"
                            % (k, len(flops), net, len(found), reached))
            break
        what, name, parity = found[0]
        inverted ^= parity
        if what == "port":
            if name != "scan_out[%d]" % k:
                problems.append("chain %d ends at %s" % (k, name))
            break
        if name in on_chain:
            problems.append("chain %d: %s is reached twice" % (k, name))
            break
        flops.append(name)
        on_chain.add(name)
        net = cells[name][1].get("Q")
        if net is None:
            problems.append("chain %d: %s has no Q net" % (k, name))
            break
    domains = collections.Counter(clock_root(cells[flop][1].get("CLK", "")) for flop in flops)
    chains.append((flops, inverted, domains))

# a spare cell has the spare prefix and drives no other cell than spares, its module's ties driving the
# inputs; it is left out, and a cell with the prefix that drives logic or a port fails
SPARE_PREFIX = "spare_"
PORTS = set(re.findall(r"\b(?:input|output|inout)\b[^;]*?(\\?[\w$\[\]]+)\s*;", text))


def drives(name):
    kind, pins = cells[name]
    for pin, net in pins.items():
        if not (pin in OUTPUTS or pin.startswith("A_DOUT")):
            continue
        if net.split("[")[0] in PORTS or any(not load.startswith(SPARE_PREFIX) for load, _ in loads.get(net, [])):
            return True
    return False


spares = [name for name in cells if name.startswith(SPARE_PREFIX)]
driving = [name for name in spares if drives(name) and name not in args.used_spares]
if driving:
    problems.append("%d spare-named cells drive logic, such as %s" % (len(driving), ", ".join(driving[:3])))
unused = [name for name in args.used_spares if name not in spares or not drives(name)]
if unused:
    problems.append("%d cells named as used by an ECO are no driving spares, such as %s" % (len(unused), ", ".join(unused[:3])))
spares = [name for name in spares if name not in args.used_spares]
spare_flops = [name for name in spares if name not in driving and is_flop(cells[name][0])]
all_flops = [name for name, (kind, pins) in cells.items() if is_flop(kind) and name not in spare_flops]
missing = [name for name in all_flops if name not in on_chain]
if missing:
    problems.append("%d scan flip-flops are on no chain, such as %s" % (len(missing), ", ".join(missing[:3])))

# an asynchronous reset taken from another flip-flop follows the shifted data
def reset_source(net):
    for depth in range(64):
        if net not in driver:
            return None
        name, pin = driver[net]
        kind, pins = cells[name]
        if is_flop(kind):
            return name
        if not passes(kind):
            return None
        net = pins.get("A")
    return None


held = []
for name in all_flops:
    source = reset_source(cells[name][1].get("RESET_B", ""))
    if source:
        held.append((name, source))
for name, source in held[:5]:
    problems.append("%s is reset from flip-flop %s, which shift data drives" % (name, source))
if len(held) > 5:
    problems.append("%d more flip-flops are reset from a flip-flop" % (len(held) - 5))

# clocks and balance
for k, (flops, inverted, domains) in enumerate(chains):
    wanted = "hclk" if k == HCLK_CHAIN else "clk"
    others = {domain: count for domain, count in domains.items() if domain != wanted}
    if others:
        problems.append("chain %d holds flip-flops clocked from %s, not only %s" % (k, others, wanted))
clk_lengths = [len(chains[k][0]) for k in range(CHAINS) if k != HCLK_CHAIN]
spread = max(clk_lengths) / min(clk_lengths) - 1 if min(clk_lengths) else float("inf")
if spread > BALANCE:
    problems.append("clk chains differ by %.1f%%, more than %.0f%%" % (100 * spread, 100 * BALANCE))

# watched flip-flops, by RTL name and the suffix that synthesis adds
chain_of = {}
for k, (flops, inverted, domains) in enumerate(chains):
    for index, flop in enumerate(flops):
        chain_of[flop] = (k, index)
watched = []
for rtl_name in args.watch:
    found = [name for name in all_flops if name == rtl_name or name.startswith(rtl_name + "$")]
    if len(found) != 1:
        problems.append("watched flip-flop %s matches %d scan flip-flops" % (rtl_name, len(found)))
        continue
    name = found[0]
    if name not in chain_of:
        problems.append("watched flip-flop %s is on no chain" % name)
    if name not in q_parts:
        problems.append("watched flip-flop %s has no Q net" % name)
        continue
    watched.append((rtl_name, name))
watched_flops = {name for rtl_name, name in watched}
for name in all_flops:
    if name.startswith("u_reset_sync.") and name not in watched_flops:
        problems.append("reset sequencer flip-flop %s is not watched" % name)
if len(watched) > 64:
    problems.append("%d flip-flops are watched, more than the testbench's 64" % len(watched))
    watched = watched[:64]

# stitching log
stitched = {}
line_format = re.compile(r"^scan chain (\d+): (\d+) (\w+) flip-flops, ends at (\S+)")
for line in open(args.stitch_log):
    match = line_format.match(line)
    if match:
        stitched[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4).replace("\\", ""))
for k, (flops, inverted, domains) in enumerate(chains):
    if k not in stitched:
        problems.append("chain %d is missing from %s" % (k, args.stitch_log))
        continue
    length, domain, last = stitched[k]
    if length != len(flops):
        problems.append("chain %d has %d flip-flops in the netlist and %d in the stitching log" % (k, len(flops), length))
    if flops and last != flops[-1]:
        problems.append("chain %d ends at %s in the netlist and at %s in the stitching log" % (k, flops[-1], last))

with open(args.report, "w") as report:
    report.write("| chain | flip-flops | stitched | clock | inverted | last flip-flop |\n")
    report.write("|---|---|---|---|---|---|\n")
    for k, (flops, inverted, domains) in enumerate(chains):
        report.write("| %d | %d | %s | %s | %d | %s |\n" % (
            k, len(flops), stitched.get(k, ("-",))[0], " ".join(sorted(domains)) or "-", inverted,
            flops[-1] if flops else "-"))
    report.write("\nclk chains: %d to %d flip-flops, spread %.1f%% (limit %.0f%%)\n"
                 % (min(clk_lengths), max(clk_lengths), 100 * spread, 100 * BALANCE))
    report.write("scan flip-flops: %d, on chains: %d, spare flip-flops left out: %d\n"
                 % (len(all_flops), len(on_chain), len(spare_flops)))
    report.write("\n| watched flip-flop | chain | position from scan_in |\n|---|---|---|\n")
    for rtl_name, name in watched:
        place = chain_of.get(name)
        report.write("| %s | %s | %s |\n" % (name, place[0] if place else "-", place[1] if place else "-"))
    report.write("\n")
    for problem in problems:
        report.write("FAIL %s\n" % problem)
    report.write("FAIL structure\n" if problems else "PASS structure\n")

with open(args.plusargs, "w") as plusargs:
    for k, (flops, inverted, domains) in enumerate(chains):
        plusargs.write("+length%d=%d +inverted%d=%d\n" % (k, len(flops), k, inverted))
    plusargs.write("+watches=%d\n" % len(watched))
    for index, (rtl_name, name) in enumerate(watched):
        plusargs.write("+watch%d=%s\n" % (index, rtl_name))

# the testbench reads each watched flip-flop's Q net through this module, bit by bit in plusarg order
if args.watch_module:
    with open(args.watch_module, "w") as module:
        module.write("// generated by scripts/scan_chains.py from %s\n" % args.netlist)
        module.write("module pam_scan_watch (\n  output logic [63:0] value\n);\n\n")
        if len(watched) < 64:
            module.write("  assign value[63:%d] = '0;\n" % len(watched))
        for index, (rtl_name, name) in enumerate(watched):
            net = q_parts[name][0]
            net = net + " " if net.startswith("\\") else net
            module.write("  assign value[%d] = pam_scan_tb.dut.%s%s;\n" % (index, net, "".join(q_parts[name][1:])))
        module.write("\nendmodule\n")

with open(args.order, "w") as order:
    for k, (flops, inverted, domains) in enumerate(chains):
        for index, flop in enumerate(flops):
            order.write("%d %d %s\n" % (k, index, flop))

print(open(args.report).read(), end="")
sys.exit(1 if problems else 0)
