#!/usr/bin/env python3
"""Counts the markers of KLayout report databases by rule, and prints the first places of each rule."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reports", nargs="+")
parser.add_argument("--places", type=int, default=3, help="places to print for each rule")
args = parser.parse_args()

status = 0
for report in args.reports:
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL input {report}: {error}")
        status = 1
        continue
    if root.tag != "report-database" or root.find("items") is None:
        print(f"FAIL input {report}: no report database with items")
        status = 1
        continue
    rules = {}
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        value = item.findtext("values/value") or ""
        rules.setdefault(rule, []).append(re.sub(r"\s+", " ", value)[:90])
    print(f"{report}: {sum(len(places) for places in rules.values())} markers")
    for rule in sorted(rules):
        print(f"  {rule}: {len(rules[rule])}")
        for place in rules[rule][:args.places]:
            print(f"    {place}")
sys.exit(status)
