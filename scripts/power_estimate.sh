#!/usr/bin/env bash
# usage: scripts/power_estimate.sh WORK NETLIST DEF TREE [SPEF]
# power at the typical corner of a placed or routed netlist, on a gate-level run of a window of the
# workload; GATE_SIM and POWER_RUN are the simulator's and the power timer's commands, CELL_MODELS and
# SRAM_MODELS the kit's models, TECH_LEF, CELL_LEFS and TYPICAL_LIBS the views
set -uo pipefail

work=${1:?work folder}
netlist=${2:?netlist}
def=${3:?DEF}
tree=${4:?0 before the clock tree, 1 after}
spef=${5:-}
mkdir -p "$work"
rm -f "$work/window.vcd" "$work/power.rpt"

for input in "$netlist" "$def" $spef $CELL_MODELS $SRAM_MODELS tb/pam_tb.sv tests/power/power_window.sv; do
  [ -s "$input" ] || { echo "FAIL power: $input is missing"; exit 1; }
done

{
  for file in $SRAM_MODELS $CELL_MODELS "$netlist" tb/pam_tb.sv tests/power/power_window.sv; do echo "$file"; done
} > "$work/files.f"
timeout 1200 $GATE_SIM -f "$work/files.f" --top pam_tb --top power_window +test=workload +period_ns=7.0 \
  +power_vcd="$work/window.vcd" > "$work/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$work/sim.log" || [ ! -s "$work/window.vcd" ]; then
  tail -5 "$work/sim.log"
  echo "FAIL power: the workload run on $netlist failed (exit $status)"
  exit 1
fi

# the window ends where the dump was turned off
sed -i '/^\$dumpoff/,$d' "$work/window.vcd"

POWER_DEF=$def POWER_TREE=$tree POWER_SPEF=$spef POWER_VCD=$work/window.vcd POWER_OUT=$work/power.rpt \
  timeout 1800 $POWER_RUN flow/power_estimate.tcl > "$work/power.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^total" "$work/power.rpt" 2>/dev/null; then
  tail -5 "$work/power.log"
  echo "FAIL power: the power report of $def failed (exit $status)"
  exit 1
fi
rm -f "$work/window.vcd"
tail -7 "$work/power.rpt"
