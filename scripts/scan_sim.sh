#!/usr/bin/env bash
# usage: scripts/scan_sim.sh NETLIST STITCH_LOG WORK [PLUSARG...]
# GATE_SIM is the gate simulator's command, which takes -f LIST --top TOP; CELL_MODELS and SRAM_MODELS list the kit's models
set -uo pipefail

netlist=$1
stitch_log=$2
work=$3
shift 3
mkdir -p "$work"
rm -f "$work"/chains.rpt "$work"/chains.args "$work"/sim.log "$work"/watch.sv

for input in "$netlist" "$stitch_log" $CELL_MODELS $SRAM_MODELS; do
  [ -s "$input" ] || { echo "FAIL scan-sim: $input is missing"; exit 1; }
done
read -r simulator _ <<< "$GATE_SIM"
command -v "$simulator" > /dev/null || { echo "FAIL scan-sim: no simulator $simulator"; exit 1; }

# chains in the netlist, against the stitching log
python3 scripts/scan_chains.py "$netlist" --stitch-log "$stitch_log" --plusargs "$work/chains.args" \
  --order "$work/chains.order" --report "$work/chains.rpt" --watch-module "$work/watch.sv" ${SCAN_WATCH:+--watch $SCAN_WATCH} \
  ${USED_SPARES:+--used-spares $USED_SPARES}
structure=$?

# shift through every chain with the traced lengths
{
  echo tests/scan/pam_scan_tb.sv
  echo "$work/watch.sv"
  echo "$netlist"
  for model in $CELL_MODELS $SRAM_MODELS; do echo "$model"; done
} > "$work/files.f"
if [ -s "$work/chains.args" ] && [ -s "$work/watch.sv" ]; then
  timeout 900 $GATE_SIM -f "$work/files.f" -f "$work/chains.args" "$@" --top pam_scan_tb > "$work/sim.log" 2>&1
  simulation=$?
else
  echo "no chain lengths to simulate with" > "$work/sim.log"
  simulation=1
fi
grep -E "^(chain|hold|SCAN)|ERROR|rror:" "$work/sim.log" | head -60
if [ $simulation -ne 0 ] || ! grep -q "^SCAN PASS" "$work/sim.log" || grep -q "ERROR" "$work/sim.log"; then
  simulation=1
fi

if [ $structure -eq 0 ] && [ $simulation -eq 0 ]; then
  echo "PASS scan-sim"
else
  echo "FAIL scan-sim (structure $([ $structure -eq 0 ] && echo passed || echo failed), shift $([ $simulation -eq 0 ] && echo passed || echo failed))"
  exit 1
fi
