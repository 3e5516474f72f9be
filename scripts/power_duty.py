#!/usr/bin/env python3
"""Duty of every register group in a simulated run, and what a clock gate could save on it.

usage: power_duty.py --vcd RUN.vcd --netlist SYNTH.v --power INSTANCES.TSV [--scope pam_tb.dut]
                     [--clock clk] [--groups GROUPS.txt] [--signals NAMES] > TABLE

A register group is one register of the RTL (all bits of one vector or array), named as synthesis
names its flip-flops. Its change duty is the share of rising clock edges at which any of its bits
takes a new value. A clock gate opened by any load condition is open at least that often, so
(1 - change duty) bounds the share of the group's clock power that gating can save.

The power of each group is the sum of sign-off's power per instance (INSTANCES.TSV, from a
sign-off run's power folder) over its flip-flops. Flip-flops are grouped by the clock gate that
drives them in the netlist ('clk' when none).

--groups FILE adds named groups, one a line: NAME PATTERN... (shell patterns on register names);
--signals NAMES gives the share of edges at which each named net (pam_tb.dut relative) is 1.
"""
import argparse
import collections
import fnmatch
import re
import sys

import numpy as np


def read_netlist(path):
    """flip-flops: instance name -> (register name, clock net, has enable); clock gates: out net -> name"""
    text = open(path).read()
    flops = {}
    gates = {}
    cell_re = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in cell_re.finditer(text):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        conn = dict((p, n.strip().lstrip("\\").strip()) for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        if "dfrbp" in cell:
            base = re.sub(r"\$_.*$", "", name)
            register = re.sub(r"(\[\d+\])+$", "", base)
            flops[name] = (register, conn.get("CLK", "?"), "DFFE" in name, base)
        elif "slgcp" in cell or "lgcp" in cell:
            gates[conn.get("GCLK")] = re.sub(r"\.u_cell$", "", name)
    return flops, gates


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[5])
    return power


def read_vcd(path, scope, clock, wanted):
    """change bitmaps over rising clock edges for the wanted names, and 1-shares of the wanted signals"""
    ids = {}
    widths = {}
    stack = []
    clock_id = None
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                parts = line.split()
                code, name = parts[3], parts[4]
                widths[code] = int(parts[2])
                full = ".".join(stack + [name])
                if full == scope + "." + clock:
                    clock_id = code
                if full.startswith(scope + "."):
                    short = full[len(scope) + 1:]
                    if wanted is None or short in wanted:
                        ids.setdefault(code, []).append(short)
            elif line.startswith("$enddefinitions"):
                break
        if clock_id is None:
            sys.exit(f"FAIL duty: no clock {scope}.{clock} in {path}")
        value = {}
        changed_at = collections.defaultdict(list)
        high_at = collections.defaultdict(list)
        edges = 0
        clock_value = "x"
        time_changes = []
        clock_rose = False
        toggles = {}
        now = 0

        def close_step():
            nonlocal edges
            if clock_rose:
                for code in time_changes:
                    changed_at[code].append(edges)
                edges += 1
            # signal levels are sampled just before each rising edge, from the value held then
        for raw in handle:
            c = raw[:1]
            if c == b"#":
                now = int(raw[1:])
                close_step()
                time_changes = []
                clock_rose = False
                continue
            line = raw.decode().strip()
            if not line or line.startswith("$"):
                continue
            if line[0] in "bBrR":
                val, code = line[1:].split()
            else:
                val, code = line[0], line[1:]
            if code == clock_id:
                if val == "1" and clock_value != "1":
                    clock_rose = True
                    # levels of the watched signals just before this edge
                    for sig_code, sig_names in ids.items():
                        if value.get(sig_code, "x") == "1":
                            high_at[sig_code].append(edges)
                clock_value = val
                continue
            if code in ids:
                old = value.get(code)
                if old != val:
                    if old is not None:
                        time_changes.append(code)
                        width = widths[code]
                        if width == 1:
                            if old in "01" and val in "01":
                                toggles.setdefault(code, [0])[0] += 1
                        else:
                            new_bits = val.rjust(width, "0" if val[0] in "01" else val[0])
                            old_bits = old.rjust(width, "0" if old[0] in "01" else old[0])
                            counts = toggles.setdefault(code, [0] * width)
                            for i in range(width):
                                if new_bits[i] != old_bits[i] and new_bits[i] in "01" and old_bits[i] in "01":
                                    counts[i] += 1
                    value[code] = val
        close_step()
    read_vcd.toggles = toggles
    read_vcd.widths = widths
    read_vcd.end_time = now
    return ids, changed_at, high_at, edges


def bit_toggles(name, by_name, toggles, widths):
    """toggles of one bit, named as a flip-flop's base (vector[bit] or array[i][bit]), or None"""
    probe = name
    index = None
    while probe not in by_name:
        match = re.search(r"\[(\d+)\]$", probe)
        if not match or index is not None:
            return None
        index = int(match.group(1))
        probe = probe[:match.start()]
    code = by_name[probe]
    counts = toggles.get(code)
    width = widths[code]
    if index is None:
        return counts[0] if counts else 0
    if index >= width:
        return None
    return counts[width - 1 - index] if counts else 0


def write_activity(args, flops, gates, by_name, toggles, widths, end_time):
    seconds = end_time * args.timescale
    lines = [f"# generated by scripts/power_duty.py from {args.vcd}: transitions a nanosecond over {seconds * 1e6:.1f} us"]
    unmatched = 0
    for name, (register, clock_net, enable, base) in sorted(flops.items()):
        count = bit_toggles(base, by_name, toggles, widths)
        if count is None:
            unmatched += 1
            continue
        lines.append(f"set_power_activity -pins [get_pins {{{name}/Q}}] -density {count / seconds * 1e-9:.6g}")
    for net, gate in sorted(gates.items()):
        code = by_name.get(gate + ".gclk")
        if code is None:
            sys.exit(f"FAIL duty: no gated clock {gate}.gclk in the run")
        count = toggles.get(code, [0])[0]
        lines.append(f"set_power_activity -pins [get_pins {{{gate}.u_cell/GCLK}}] -density {count / seconds * 1e-9:.6g}")
    with open(args.activity, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"# activity: {len(flops) - unmatched} flip-flop outputs and {len(gates)} gated clocks, {unmatched} outputs not in the run",
          file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--scope", default="pam_tb.dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--groups")
    parser.add_argument("--signals", default="")
    parser.add_argument("--activity", help="write set_power_activity commands for every flip-flop's output and clock gate's output")
    parser.add_argument("--timescale", type=float, default=1e-12, help="seconds a time step of the run")
    parser.add_argument("--skip-edges", type=int, default=0, help="edges of reset at the start left out")
    args = parser.parse_args()

    flops, gates = read_netlist(args.netlist)
    power = read_power(args.power)
    registers = collections.defaultdict(list)
    for name, (register, clock_net, enable, base) in flops.items():
        registers[register].append(name)
    signals = [s for s in args.signals.split(",") if s]
    ids, changed_at, high_at, edges = read_vcd(args.vcd, args.scope, args.clock, None)
    by_name = {}
    for code, names in ids.items():
        for name in names:
            by_name[name] = code
    # each flip-flop's bit is found in the run as its vector or array element, whichever the run names
    codes = collections.defaultdict(set)
    for name, (register, clock_net, enable, base) in flops.items():
        probe = base
        while probe not in by_name and re.search(r"\[\d+\]$", probe):
            probe = re.sub(r"\[\d+\]$", "", probe)
        if probe in by_name:
            codes[register].add(by_name[probe])
    missing = sorted(r for r in registers if r not in codes)
    count = edges - args.skip_edges
    if count <= 0:
        sys.exit("FAIL duty: no clock edges")

    def bitmap(code):
        bits = np.zeros(edges, dtype=bool)
        if code is not None and changed_at.get(code):
            bits[np.array(changed_at[code])] = True
        return bits[args.skip_edges:]

    print(f"# {edges} rising edges of {args.clock}, {args.skip_edges} left out; {len(flops)} flip-flops "
          f"in {len(registers)} registers; {len(missing)} registers not in the run")
    print("register\tflops\tclock\tpower_mw\tuw_per_flop\tchange_duty")
    rows = []
    maps = {}
    for register, names in sorted(registers.items()):
        clocks = collections.Counter(gates.get(flops[n][1], flops[n][1]) for n in names)
        clock = "+".join(sorted(clocks))
        mw = sum(power.get(n, 0.0) for n in names) * 1e3
        if register not in codes:
            duty = float("nan")
        else:
            union = np.zeros(count, dtype=bool)
            for code in codes[register]:
                union |= bitmap(code)
            maps[register] = union
            duty = union.mean()
        rows.append((register, len(names), clock, mw, duty))
        print(f"{register}\t{len(names)}\t{clock}\t{mw:.4f}\t{mw * 1e3 / len(names):.2f}\t{duty:.4f}")
    if args.groups:
        print("\ngroup\tflops\tpower_mw\tchange_duty\tregisters")
        for line in open(args.groups):
            line = line.split("#")[0].split()
            if not line:
                continue
            name, patterns = line[0], line[1:]
            members = [r for r in registers if any(fnmatch.fnmatchcase(r, p) for p in patterns)]
            if not members:
                sys.exit(f"FAIL duty: group {name} matches no register")
            union = np.zeros(count, dtype=bool)
            for r in members:
                if r in maps:
                    union |= maps[r]
            flop_count = sum(len(registers[r]) for r in members)
            mw = sum(power.get(n, 0.0) for r in members for n in registers[r]) * 1e3
            unseen = [r for r in members if r not in maps]
            print(f"{name}\t{flop_count}\t{mw:.4f}\t{union.mean():.4f}\t{len(members)}"
                  + (f" ({len(unseen)} not in the run)" if unseen else ""))
    if signals:
        print("\nsignal\tone_duty")
        for s in signals:
            code = by_name.get(s)
            if code is None:
                sys.exit(f"FAIL duty: no signal {s} in the run")
            ones = np.zeros(edges, dtype=bool)
            if high_at.get(code):
                ones[np.array(high_at[code])] = True
            print(f"{s}\t{ones[args.skip_edges:].mean():.4f}")
    if args.activity:
        write_activity(args, flops, gates, by_name, read_vcd.toggles, read_vcd.widths, read_vcd.end_time)
    if missing:
        print("\n# not in the run: " + " ".join(missing[:40]) + (" ..." if len(missing) > 40 else ""))


if __name__ == "__main__":
    main()
