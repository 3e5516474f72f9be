#!/usr/bin/env bash
# usage: tests/centre/run.sh WORK [RTL_FOLDER]
# runs the top-level testbench's lanes run with the tile of tests/centre/gen_case.py sent as case 34, from a
# copy of the bench's data in WORK; the RTL is taken from RTL_FOLDER in place of rtl/ if given.
# RTL_SIM is the simulator's command, which takes -f LIST --top TOP
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:?work folder}")
rtl_folder=$(realpath -m "${2:-$root/rtl}")
case_index=34
cd "$root"

if [ -z "${RTL_SIM:-}" ]; then
  echo "FAIL centre: RTL_SIM gives no simulator"
  exit 1
fi
read -r simulator _ <<< "$RTL_SIM"
command -v "$simulator" > /dev/null || { echo "FAIL centre: no simulator $simulator"; exit 1; }

rm -rf "$work" && mkdir -p "$work"
python3 tests/centre/gen_case.py "$work" $case_index > "$work/case.txt" || { cat "$work/case.txt"; echo "FAIL centre: no test data"; exit 1; }
cat "$work/case.txt"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$sram/$macro.v"
  done
  echo "$cells/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))' \
    | sed "s|^rtl/|$rtl_folder/|"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"]))' \
    | sed "s|^|$root/|"
} > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || { echo "FAIL centre: $file is missing"; exit 1; }
done < "$work/files.f"

(cd "$work" && timeout 900 $RTL_SIM -f files.f --top pam_tb +test=lanes +cases=$case_index +period_ns=7.0 > sim.log 2>&1)
status=$?

grep -E "^(ERROR|BENCH)" "$work/sim.log" | head -6
if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)" = "BENCH PASS" ] \
   && ! grep -q -E "BENCH FAIL|^ERROR" "$work/sim.log"; then
  echo "PASS centre: the record of the edge-centre tile equals the model's, with $rtl_folder"
else
  echo "FAIL centre (exit $status, log $work/sim.log), with $rtl_folder"
  exit 1
fi
