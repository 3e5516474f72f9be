#!/usr/bin/env python3
"""Registers whose next state differs between the released and the changed netlist, by eqcheck with
registers paired by name; writes them and the registers left without a partner as JSON."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--released", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--threads", default="4")
parser.add_argument("--budget", default="900")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# eqcheck refuses paths through a symbolic link and inputs in its working folder
folder = os.path.realpath(args.folder)
inputs = os.path.join(folder, "in")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(inputs)
shutil.copy(args.changed, os.path.join(inputs, "changed.v"))
shutil.copy(args.released, os.path.join(inputs, "released.v"))

with open(os.path.join(folder, "job.yaml"), "w") as job:
    job.write("input_paths: ['in/changed.v', 'in/released.v']\n")
    job.write(f"verilog_design1_top: '{args.top}'\n")
    job.write(f"verilog_design2_top: '{args.top}'\n")
    job.write("liberty_files: [%s]\n" % ", ".join(f"'{lib}'" for lib in args.libs.split()))
    job.write("registers: paired\n")
    job.write("clock: [clk, hclk]\n")
    job.write("control_rule: off\n")
    job.write("max_reported_differences: 1000\n")
    job.write(f"threads: {args.threads}\n")
    job.write(f"budget_wall_s: {args.budget}\n")
    job.write("report_json: report.json\n")
    job.write("log_file: eqcheck.log\n")

result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
report_path = os.path.join(folder, "report.json")
if not os.path.exists(report_path):
    sys.exit(f"eqcheck exit {result.returncode} and no report")
report = json.load(open(report_path))
verdict = report.get("verdict")
diagnosis = report.get("diagnosis") or {}

# a difference must be found, and every point decided, or the list is not known to be whole
if verdict == "EQUIVALENT":
    sys.exit("the two netlists are equivalent: nothing to patch")
if verdict not in ("NOT-EQUIVALENT", "INCONCLUSIVE"):
    sys.exit(f"verdict {verdict}")
if verdict == "INCONCLUSIVE" and not any(r.get("code") == "unmatched-registers" for r in report.get("reasons", [])) \
        and "unmatched-registers" not in str(report.get("why")):
    sys.exit(f"inconclusive for another reason: {report.get('why')}")
if diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit("points left undecided: %s %s" % (diagnosis.get("undecided"), diagnosis.get("open")))
failing = diagnosis.get("failing") or []
if len(failing) != diagnosis.get("failing_found") or report["comparison"].get("differences_truncated") and not failing:
    sys.exit("the list of differing points is cut short")

changed = set()
for point in failing:
    match = re.match(r"(.*)\$_[A-Z0-9_]+_:data$", point["golden"])
    if not match or point["golden"] != point["candidate"]:
        sys.exit(f"a differing point that is no register's data: {point}")
    changed.add(match.group(1))
removed = set()
for entry in diagnosis.get("unmatched") or []:
    if entry.get("design") != "candidate":
        sys.exit(f"a register of the changed netlist without a partner: {entry}")
    removed.add(re.sub(r"\$_[A-Z0-9_]+_$", "", entry["register"]))

json.dump({"verdict": verdict, "changed": sorted(changed), "removed": sorted(removed),
           "notes": diagnosis.get("notes", [])}, open(args.out, "w"), indent=1)
print(f"eqcheck {verdict}: {len(changed)} registers changed, {len(removed)} without a partner")
