#!/usr/bin/env bash
# usage: tests/reads/run.sh WORK [RTL_FOLDER]
# runs the top-level testbench's workload run with tests/reads/coarse_reads.sv beside it and checks
# that the coarse memory is enabled for 88 of each tile's 100 coarse read requests: a coarse block's
# loader reads ten rows of two words, and no lane selects the row of a block's last template row
# (ten a tile over the five blocks) or the last block's first row (two), so those twelve are left
# disabled. The RTL is taken from RTL_FOLDER in place of rtl/ if given.
# RTL_SIM is the simulator's command, which takes -f LIST --top TOP
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:?work folder}")
rtl_folder=$(realpath -m "${2:-$root/rtl}")
cd "$root"

if [ -z "${RTL_SIM:-}" ]; then
  echo "FAIL coarse-reads: RTL_SIM gives no simulator"
  exit 1
fi
read -r simulator _ <<< "$RTL_SIM"
command -v "$simulator" > /dev/null || { echo "FAIL coarse-reads: no simulator $simulator"; exit 1; }

rm -rf "$work" && mkdir -p "$work"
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
  echo "$root/tests/reads/coarse_reads.sv"
} > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || { echo "FAIL coarse-reads: $file is missing"; exit 1; }
done < "$work/files.f"

timeout 900 $RTL_SIM -f "$work/files.f" --top pam_tb --top coarse_reads +test=workload +period_ns=7.0 > "$work/sim.log" 2>&1
status=$?

grep -E "^(ERROR|BENCH|COARSE)" "$work/sim.log" | head -6
bench=$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)
counts=$(grep -E '^COARSE requests [0-9]+ reads [0-9]+$' "$work/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$bench" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|^ERROR" "$work/sim.log" || [ -z "$counts" ]; then
  echo "FAIL coarse-reads: the workload run did not pass or gave no counts (exit $status, log $work/sim.log), with $rtl_folder"
  exit 1
fi
read -r _ _ requests _ reads <<< "$counts"
if [ "$requests" -eq 0 ] || [ $((requests % 100)) -ne 0 ]; then
  echo "FAIL coarse-reads: $requests coarse read requests, not a whole number of tiles of 100, with $rtl_folder"
  exit 1
fi
tiles=$((requests / 100))
if [ "$reads" -ne $((tiles * 88)) ]; then
  echo "FAIL coarse-reads: $reads enabled coarse reads for $tiles tiles, not $((tiles * 88)), with $rtl_folder"
  exit 1
fi
echo "PASS coarse-reads: $reads enabled coarse reads of $requests requests over $tiles tiles, 88 a tile, with $rtl_folder"
