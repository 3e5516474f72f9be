#!/usr/bin/env bash
# usage: tests/pacing/run.sh LANES [INGEST_FILE]
# runs the pacing testbench at LANES lanes, with INGEST_FILE in place of rtl/pam_ingest.sv if given, in
# PACING_WORK (build/pacing/LANES by default); RTL_SIM is the simulator's command, which takes -f LIST
# --top TOP and -GNAME=VALUE for a parameter of the top
set -uo pipefail

lanes=${1:-}
ingest=${2:-rtl/pam_ingest.sv}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PACING_WORK:-$root/build/pacing/$lanes}
limit=${PACING_TIMEOUT:-300}
case $lanes in
  3|4|5|6) ;;
  *) echo "FAIL pacing: the lane count must be 3 to 6, not '$lanes'"; exit 1 ;;
esac
cd "$root"

if [ -z "${RTL_SIM:-}" ]; then
  echo "FAIL pacing $lanes: RTL_SIM gives no simulator"
  exit 1
fi
read -r simulator _ <<< "$RTL_SIM"
command -v "$simulator" > /dev/null || { echo "FAIL pacing $lanes: no simulator $simulator"; exit 1; }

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
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s|^rtl/pam_ingest.sv$|$ingest|"
  echo tests/pacing/pam_pacing_tb.sv
} > "$work/files.f"
grep -q "^rtl/pam.sv$" "$work/files.f" || { echo "FAIL pacing $lanes: design.json lists no rtl/pam.sv"; exit 1; }
grep -qxF "$ingest" "$work/files.f" || { echo "FAIL pacing $lanes: $ingest is not in the file list"; exit 1; }
while read -r file; do
  [ -s "$file" ] || { echo "FAIL pacing $lanes: $file is missing"; exit 1; }
done < "$work/files.f"

started=$SECONDS
timeout "$limit" $RTL_SIM -GLANES="$lanes" -f "$work/files.f" --top pam_pacing_tb > "$work/sim.log" 2>&1
status=$?
seconds=$((SECONDS - started))

grep -E "^(PATTERN|RECORDS|ERROR|BENCH)" "$work/sim.log" | head -30
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/sim.log" | tail -1)
if [ $status -eq 124 ]; then
  echo "FAIL pacing $lanes: no verdict within $limit s (log $work/sim.log)"
  exit 1
elif [ -z "$verdict" ]; then
  echo "FAIL pacing $lanes: no BENCH line in the log, exit $status (log $work/sim.log)"
  exit 1
elif [ "$verdict" != "BENCH PASS" ]; then
  echo "FAIL pacing $lanes: ${verdict#BENCH FAIL } ($seconds s, with $ingest)"
  exit 1
fi
records=$(sed -n 's/^RECORDS \([0-9][0-9]*\) checked$/\1/p' "$work/sim.log")
patterns=$(grep -c "^PATTERN" "$work/sim.log")
passed=$(grep -c -E "^PATTERN .*: PASS, ([0-9]+) of \1 records$" "$work/sim.log")
if [ $status -ne 0 ] || grep -q -E "BENCH FAIL|^ERROR" "$work/sim.log" || [ -z "$records" ] || [ "$records" -eq 0 ] \
   || [ "$patterns" -eq 0 ] || [ "$passed" -ne "$patterns" ]; then
  echo "FAIL pacing $lanes: the log does not bear out its BENCH PASS, exit $status (log $work/sim.log)"
  exit 1
fi
echo "PASS pacing $lanes: $records records in $patterns source patterns ($seconds s, with $ingest)"
