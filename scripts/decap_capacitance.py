#!/usr/bin/env python3
"""Capacitance and leakage of the kit's decap cells between their supplies, from the cells' transistor
netlist and the kit's device models, by a small-signal analysis at 1 MHz in ngspice."""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
CORNERS = {"typical": ("mos_tt", 1.2, 25), "slow": ("mos_ss", 1.08, 125), "fast": ("mos_ff", 1.32, -40)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
parser.add_argument("--corners", nargs="+", default=list(CORNERS))
args = parser.parse_args()

netlist = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
init = os.path.join(KIT, "libs.tech/ngspice/.spiceinit")
for path in (netlist, init):
    if not os.path.exists(path):
        sys.exit(f"missing {path}")
if shutil.which("ngspice") is None:
    sys.exit("ngspice is not on PATH")

frequency = 1e6
failed = 0
with tempfile.TemporaryDirectory() as folder:
    # ngspice reads the kit's settings from the deck's own folder
    shutil.copy(init, os.path.join(folder, ".spiceinit"))
    print("| cell | corner | capacitance (fF) | leakage (nA) |")
    print("|---|---|---|---|")
    for cell in args.cells:
        for corner in args.corners:
            models, volts, celsius = CORNERS[corner]
            deck = os.path.join(folder, f"{cell}_{corner}.sp")
            with open(deck, "w") as out:
                out.write(f"* {cell} at {corner}\n.lib cornerMOSlv.lib {models}\n.include {netlist}\n.temp {celsius}\n"
                          f"Vsupply vdd 0 DC {volts} AC 1\nXcell vdd 0 {cell}\n.control\n"
                          f"ac lin 1 {frequency:g} {frequency:g}\nprint imag(i(Vsupply))\nop\nprint i(Vsupply)\n.endc\n.end\n")
            run = subprocess.run(["ngspice", "-b", deck], cwd=folder, capture_output=True, text=True,
                                 env=dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=os.path.dirname(KIT)))
            imaginary = re.search(r"imag\(i\(vsupply\)\)\s*=\s*(\S+)", run.stdout)
            current = re.search(r"^i\(vsupply\)\s*=\s*(\S+)", run.stdout, re.M)
            if run.returncode or not imaginary or not current:
                print(f"| {cell} | {corner} | FAIL | ngspice exit {run.returncode} |")
                failed += 1
                continue
            capacitance = -float(imaginary.group(1)) / (2 * math.pi * frequency)
            print(f"| {cell} | {corner} | {capacitance * 1e15:.2f} | {-float(current.group(1)) * 1e9:.3f} |")
sys.exit(1 if failed else 0)
