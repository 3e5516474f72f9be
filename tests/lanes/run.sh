#!/usr/bin/env bash
# usage: tests/lanes/run.sh LANES [WORK]
# RTL_SIM is the simulator's command, which takes -f LIST --top TOP and -GNAME=VALUE for a parameter of the top
set -uo pipefail

lanes=${1:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${2:-$root/build/lanes/$lanes}
case $lanes in
  4|5|6) ;;
  *) echo "FAIL lanes: the lane count must be 4, 5 or 6, not '$lanes'"; exit 1 ;;
esac
cd "$root"

if [ -z "${RTL_SIM:-}" ]; then
  echo "FAIL lanes $lanes: RTL_SIM gives no simulator"
  exit 1
fi
read -r simulator _ <<< "$RTL_SIM"
command -v "$simulator" > /dev/null || { echo "FAIL lanes $lanes: no simulator $simulator"; exit 1; }

# the cases whose winner is split between two lanes at this count
cases=$(awk -v lanes="$lanes" '$1 == lanes { $1 = ""; print }' tests/cases/lanes.txt | xargs | tr ' ' ',')
if [ -z "$cases" ]; then
  echo "FAIL lanes $lanes: tests/cases/lanes.txt lists no split-offset case"
  exit 1
fi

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
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
  echo tests/lanes/pam_lanes_tb.sv
} > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || { echo "FAIL lanes $lanes: $file is missing"; exit 1; }
done < "$work/files.f"

started=$SECONDS
timeout 900 $RTL_SIM -GLANES="$lanes" -f "$work/files.f" --top pam_lanes_tb +test=lanes +cases="$cases" +period_ns=7.0 \
  > "$work/sim.log" 2>&1
status=$?
seconds=$((SECONDS - started))

grep -E "^(FIGURE|ERROR|BENCH)" "$work/sim.log" | head -20
if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)" = "BENCH PASS" ] \
   && ! grep -q -E "BENCH FAIL|^ERROR" "$work/sim.log"; then
  echo "PASS lanes $lanes: cases $cases ($seconds s)"
else
  echo "FAIL lanes $lanes (exit $status, log $work/sim.log)"
  exit 1
fi
