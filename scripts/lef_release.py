#!/usr/bin/env python3
"""Compares the block's LEF with a released one: every statement but the antenna figures must be the same,
in the same order, and each pin whose antenna figures differ is listed."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--released", required=True, help="the released LEF")
parser.add_argument("--built", required=True, help="the LEF just built")
parser.add_argument("--list", help="file for the pins whose antenna figures differ")
args = parser.parse_args()


def statements(path):
    """(pin, statement) for each statement, comments and blank lines left out."""
    found = []
    pin = ""
    for line in open(path):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.match(r"PIN (\S+)$", text)
        if match:
            pin = match.group(1)
        elif text == f"END {pin}":
            found.append((pin, text))
            pin = ""
            continue
        found.append((pin, " ".join(text.split())))
    return found


try:
    released, built = statements(args.released), statements(args.built)
except OSError as error:
    print(f"FAIL input {error}")
    sys.exit(1)
if not released or not built:
    print(f"FAIL input an empty LEF: {len(released)} statements released, {len(built)} built")
    sys.exit(1)

failures = 0
plain = [(pin, text) for pin, text in released if not text.startswith("ANTENNA")]
ours = [(pin, text) for pin, text in built if not text.startswith("ANTENNA")]
first = next((k for k, (a, b) in enumerate(zip(plain, ours)) if a != b), None)
same = first is None and len(plain) == len(ours)
if not same:
    failures += 1
    where = first if first is not None else min(len(plain), len(ours))
    was = plain[where][1] if where < len(plain) else "the end"
    now = ours[where][1] if where < len(ours) else "the end"
    print(f"FAIL statements differ at statement {where + 1} of {len(plain)}: released '{was}', built '{now}'"
          f"{' in pin ' + plain[where][0] if where < len(plain) and plain[where][0] else ''}")
pins = [text.split()[1] for pin, text in plain if text.startswith("PIN ")]
size = [text for pin, text in plain if text.startswith("SIZE ")]
print(f"{'PASS' if same else 'FAIL'} outline, pins and obstructions: {len(plain)} statements, {len(pins)} pins in the same "
      f"order, {size[0] if size else 'no SIZE'}")


def antenna(statements_of):
    figures = {}
    for pin, text in statements_of:
        if pin and text.startswith("ANTENNA"):
            figures.setdefault(pin, []).append(text)
    return figures


before, after = antenna(released), antenna(built)
changed = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
print(f"NOTE antenna figures differ on {len(changed)} of {len(pins)} pins, since the wires inside the block are new")
if args.list:
    with open(args.list, "w") as listing:
        for pin in changed:
            listing.write(f"{pin}: released {'; '.join(before.get(pin, []))} | built {'; '.join(after.get(pin, []))}\n")
print(f"lef release check: {failures} failed")
sys.exit(1 if failures else 0)
