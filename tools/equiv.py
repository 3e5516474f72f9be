#!/usr/bin/env python3
"""Equivalence of a placed netlist with the RTL, by gatesyn's reference and eqcheck."""
import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lanes", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("--stages", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--budget", default="900")
args = parser.parse_args()

# eqcheck refuses paths through a symbolic link and inputs in its working folder
folder = os.path.realpath(args.folder)
inputs = os.path.join(folder, "in")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(inputs)
libs = args.libs.split()
root = os.getcwd()

# scan outputs are stitched after synthesis, so they are compared on neither side
removed = [f"scan_out[{k}]" for k in range(8)]
reference = os.path.join(inputs, "reference.v")
command = ["gatesyn", "ref", "--top", args.top, "-G", f"LANES={args.lanes}",
           "--findings", reference + ".findings", "-o", reference]
for lib in libs:
    command += ["--lib", lib]
command += ["--remove-port", "scan_out"]
command += [os.path.join(root, path) for path in args.rtl.split()]
print(" ".join(command), flush=True)
if subprocess.run(command).returncode != 0:
    sys.exit("reference was not written")

# where the reference holds an x (a read past the end of an array), synthesis may choose any value
findings = [line.split()[0] for line in open(reference + ".findings") if line.strip()]
unknowns = sorted(set(findings) & {"x", "undriven", "full_case", "parallel_case"})
if unknowns:
    print("reference findings %s: an x of the RTL may take any value" % ", ".join(unknowns))

text = open(args.netlist).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
if not header:
    sys.exit("no module %s in %s" % (args.top, args.netlist))
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port != "scan_out"]
if len(kept) == len(ports):
    sys.exit("the netlist has no scan_out port")
text = text[:header.start(1)] + ",\n ".join(kept) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[7:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("scan_out declaration not found in %s" % args.netlist)
# clock gates cloned by the layout (flow/clock_gates.tcl) have no partner in the reference, so each
# clone is folded into its gate: its flip-flops are put back on the gate's output and the clone is
# removed, once its enable, test enable and clock are shown to come from the gate's own nets through
# buffers alone
cells = list(re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", text, re.S | re.M))
buffer_input = {}
for cell in cells:
    if re.match(r"sg13g2_buf_\d+$", cell.group(1)):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
        if "X" in pins and "A" in pins:
            buffer_input[pins["X"].strip()] = pins["A"].strip()


def root(net):
    seen = set()
    while net in buffer_input and net not in seen:
        seen.add(net)
        net = buffer_input[net]
    return net


gates = {}
for cell in cells:
    if cell.group(1) == "sg13g2_slgcp_1":
        gates[cell.group(2)] = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
folded = 0
spans = []
for name, pins in gates.items():
    match = re.match(r"(.*)_clone\d+$", name)
    if not match:
        continue
    original = gates.get(match.group(1))
    if original is None:
        sys.exit("clock gate clone %s has no gate %s" % (name, match.group(1)))
    for pin in ("CLK", "GATE", "SCE"):
        if root(pins[pin]) != root(original[pin]):
            sys.exit("clock gate clone %s: %s comes from %s, its gate's from %s" % (name, pin, root(pins[pin]), root(original[pin])))
    clone_net = re.escape(pins["GCLK"])
    text, count = re.subn(r"\.CLK\(\s*%s\s*\)" % clone_net, ".CLK(%s)" % original["GCLK"], text)
    if count == 0:
        sys.exit("clock gate clone %s drives no clock pin" % name)
    folded += 1
    spans.append(name)
for name in spans:
    text, count = re.subn(r"^\s*sg13g2_slgcp_1\s+%s\s*\(.*?\);\s*$" % re.escape(name), "", text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit("clock gate clone %s not removed" % name)
print("%d clock gate clones folded into their gates" % folded)

netlist = os.path.join(inputs, "netlist.v")
open(netlist, "w").write(text)

stages = os.path.join(inputs, "stages")
shutil.copytree(os.path.realpath(args.stages), stages)

job = os.path.join(folder, "job.yaml")
with open(job, "w") as out:
    out.write("input_paths:\n  - ['in/reference.v', 'in/reference.v.boxes']\n  - ['in/netlist.v', 'in/reference.v.boxes']\n")
    out.write(f"verilog_design1_top: '{args.top}'\n")
    out.write(f"verilog_design2_top: '{args.top}'\n")
    out.write("liberty_files: [%s]\n" % ", ".join(f"'{lib}'" for lib in libs))
    out.write("mode: replace\n")
    out.write("golden_x: %s\n" % ("dont_care" if unknowns else "free"))
    out.write("coarse_cells: true\n")
    out.write("clock: [clk, hclk]\n")
    out.write("constants: {scan_en: 0}\n")
    # both resets through their synchronizers and the reset sequencer
    out.write("reset: {rst_n: 0, hresetn: 0}\n")
    out.write("reset_cycles: 6\n")
    # two clocks: glitches and crossings are left to the crossing check at sign-off
    out.write("control_rule: off\n")
    out.write("hints: ['in/stages']\n")
    out.write(f"threads: {args.threads}\n")
    out.write(f"budget_wall_s: {args.budget}\n")
    out.write("report_json: report.json\n")
    out.write("log_file: eqcheck.log\n")

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
print("eqcheck exit %d (0 equivalent, 1 not equivalent, 2 no answer)" % result.returncode)
sys.exit(0 if result.returncode == 0 else 1)
