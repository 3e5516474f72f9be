#!/usr/bin/env python3
"""Power of two sign-off runs side by side, by kind, by unit and by clock gate.

usage: power_compare.py --before INSTANCES.TSV --after INSTANCES.TSV --netlist SYNTH.V
                        [--duty DUTY.TSV] [--before-name N] [--after-name N] > TABLES.rst

INSTANCES.TSV is sign-off's power/instances.tsv of each run, SYNTH.V the synthesized netlist of the
later run, whose flip-flops are grouped by the clock gate that drives them. Flip-flops keep their
RTL names in both runs, so a gate's group has a power before and after. DUTY.TSV, the output of
scripts/power_duty.py with the gates' enables as signals, adds each gate's enable duty.
"""
import argparse
import collections
import re
import sys


def kind_of(name, cell):
    if "dfrbp" in cell:
        return "flip-flops"
    if "lgcp" in cell:
        return "clock gates"
    if cell.startswith("RM_"):
        return "SRAMs"
    if re.match(r"(clkbuf|clkload|clk_trunk)", name) or name.endswith("_split"):
        return "clock tree"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill and decap"
    return "logic and buffers"


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top level"


def read(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"FAIL compare: {path} is not a power table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            table[fields[0]] = (fields[1], float(fields[5]))
    if not table:
        sys.exit(f"FAIL compare: {path} is empty")
    return table


def gate_groups(path):
    text = open(path).read()
    gates = {}
    groups = {}
    cell_re = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in cell_re.finditer(text):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        conn = dict((p, n.strip().lstrip("\\").strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        if "lgcp" in cell:
            gates[conn["GCLK"]] = re.sub(r"\.u_cell$", "", name)
        elif "dfrbp" in cell:
            groups[name] = conn.get("CLK", "?")
    return {flop: gates.get(net, net) for flop, net in groups.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--duty")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--after-name", default="after")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    clocks = gate_groups(args.netlist)
    duty = {}
    if args.duty:
        section = False
        for line in open(args.duty):
            if line.startswith("signal\t"):
                section = True
                continue
            fields = line.split()
            if section and len(fields) == 2:
                duty[re.sub(r"\.enable$", "", fields[0])] = float(fields[1])

    def sums(table, key):
        total = collections.defaultdict(float)
        for name, (cell, watts) in table.items():
            total[key(name, cell)] += watts * 1e3
        return total

    def rows(title, left, right, keys):
        print(title)
        print("=" * len(title))
        print()
        print(".. list-table::\n   :header-rows: 1\n")
        print(f"   * - \n     - {args.before_name}, mW\n     - {args.after_name}, mW\n     - change, mW")
        for key in keys:
            print(f"   * - {key}\n     - {left.get(key, 0.0):.2f}\n     - {right.get(key, 0.0):.2f}\n"
                  f"     - {right.get(key, 0.0) - left.get(key, 0.0):+.2f}")
        print(f"   * - total\n     - {sum(left.values()):.2f}\n     - {sum(right.values()):.2f}\n"
              f"     - {sum(right.values()) - sum(left.values()):+.2f}")
        print()

    by_kind = lambda name, cell: kind_of(name, cell)
    left, right = sums(before, by_kind), sums(after, by_kind)
    rows("By kind", left, right, sorted(set(left) | set(right)))

    flop_unit = lambda name, cell: unit_of(name) if kind_of(name, cell) in ("flip-flops", "clock gates") else "-"
    left, right = sums(before, flop_unit), sums(after, flop_unit)
    left.pop("-", None)
    right.pop("-", None)
    rows("Flip-flops and clock gates by unit", left, right, sorted(set(left) | set(right)))

    print("By clock gate")
    print("=============\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - clock of the flip-flops\n     - flip-flops\n     - enable duty\n"
          f"     - {args.before_name}, mW\n     - {args.after_name}, mW")
    groups = collections.defaultdict(list)
    for flop, gate in clocks.items():
        groups[gate].append(flop)
    for gate in sorted(groups):
        flops = groups[gate]
        was = sum(before[f][1] for f in flops if f in before) * 1e3
        now = sum(after[f][1] for f in flops if f in after) * 1e3
        gate_now = sum(watts for name, (cell, watts) in after.items()
                       if "lgcp" in cell and name.startswith(gate + ".u_cell")) * 1e3
        shown = f"{duty[gate]:.4f}" if gate in duty else "-"
        print(f"   * - {gate}\n     - {len(flops)}\n     - {shown}\n     - {was:.3f}\n     - {now + gate_now:.3f}")
    print("\nThe later run's power of a group counts its gate and the gate's clones.")


if __name__ == "__main__":
    main()
