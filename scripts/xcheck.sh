#!/usr/bin/env bash
# usage: scripts/xcheck.sh rtl|gate WORK DESIGN_FILE...
# RTL_SIM and GATE_SIM are the simulator's commands, which take -f LIST --top TOP; CELL_MODELS and SRAM_MODELS list the kit's models
set -uo pipefail

kind=$1
work=$2
shift 2
case $kind in
  rtl)  simulate=$RTL_SIM ;;
  gate) simulate=$GATE_SIM ;;
  *) echo "FAIL xcheck: unknown kind $kind"; exit 1 ;;
esac
mkdir -p "$work"
rm -f "$work/sim.log"

for input in "$@" $CELL_MODELS $SRAM_MODELS tests/cases/templates.hex tests/cases/tiles.hex; do
  [ -s "$input" ] || { echo "FAIL xcheck $kind: $input is missing"; exit 1; }
done
read -r simulator _ <<< "$simulate"
command -v "$simulator" > /dev/null || { echo "FAIL xcheck $kind: no simulator $simulator"; exit 1; }

{
  echo tests/xcheck/pam_xcheck_tb.sv
  for file in "$@" $CELL_MODELS $SRAM_MODELS; do echo "$file"; done
} > "$work/files.f"
timeout 900 $simulate -f "$work/files.f" --top pam_xcheck_tb +cases=tests/cases > "$work/sim.log" 2>&1
status=$?

grep -E "^(resets|checked|XCHECK)" "$work/sim.log"
grep -E -A1 "ERROR|rror:" "$work/sim.log" | head -24
if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$work/sim.log" && ! grep -q "ERROR" "$work/sim.log"; then
  echo "PASS xcheck $kind"
else
  echo "FAIL xcheck $kind (exit $status, log $work/sim.log)"
  exit 1
fi
