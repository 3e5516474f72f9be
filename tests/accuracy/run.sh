#!/usr/bin/env bash
# usage: tests/accuracy/run.sh WORK [REFIT_RTL [RTL_FOLDER]]
# runs the top-level testbench's refit_accuracy run, with REFIT_RTL in place of rtl/pam_refit.sv and the
# other RTL taken from RTL_FOLDER in place of rtl/ if given;
# RTL_SIM is the simulator's command, which takes -f LIST --top TOP
set -uo pipefail

work=${1:?work folder}
refit=${2:-rtl/pam_refit.sv}
rtl_folder=${3:-rtl}
cd "$(dirname "$0")/../.."

if [ -z "${RTL_SIM:-}" ]; then
  echo "FAIL accuracy: RTL_SIM gives no simulator"
  exit 1
fi
read -r simulator _ <<< "$RTL_SIM"
command -v "$simulator" > /dev/null || { echo "FAIL accuracy: no simulator $simulator"; exit 1; }

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"
{
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$sram/$macro.v"
  done
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
    | sed "s|^rtl/pam_refit.sv$|$refit|; s|^rtl/|$rtl_folder/|"
} > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || { echo "FAIL accuracy: $file is missing"; exit 1; }
done < "$work/files.f"

timeout 600 $RTL_SIM -f "$work/files.f" --top pam_tb +test=refit_accuracy +period_ns=7.0 > "$work/sim.log" 2>&1
status=$?

grep -E "^accuracy .*over|^(ERROR|BENCH)" "$work/sim.log" | head -20
if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)" = "BENCH PASS" ] \
   && ! grep -q -E "BENCH FAIL|^ERROR" "$work/sim.log"; then
  echo "PASS accuracy: $(grep -c '^accuracy ' "$work/sim.log") fits within the bounds, with $refit"
else
  echo "FAIL accuracy (exit $status, log $work/sim.log), with $refit"
  exit 1
fi
