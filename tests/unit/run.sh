#!/usr/bin/env bash
# usage: tests/unit/run.sh UNIT [SIMULATOR_COMMAND [RTL_FOLDER]]
# builds tests/unit/UNIT_tb.sv with the RTL it needs and the PDK's cell and SRAM models,
# in Verilator by default or with the given command (which takes -f LIST --top TOP)
# a module found in RTL_FOLDER is taken from there instead of rtl/, and the build goes there too
set -euo pipefail

unit=$1
simulator=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
modules=${3:+$(cd "$3" && pwd)}
work=${modules:-$root/build/rtl-p}/unit/$unit
mkdir -p "$work"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cell_models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

case $unit in
  pam_sram)       rtl="pam_clock_gate pam_sram_256x64 pam_sram_64x64 pam_sram_256x32"; models="$sram_models $cell_models" ;;
  pam_clock_gate) rtl="pam_clock_gate"; models=$cell_models ;;
  pam_reset_sync) rtl="pam_sync pam_reset_sync"; models="" ;;
  pam_host)       rtl="pam_sync pam_reset_sync pam_clock_gate pam_ahb pam_regs"; models=$cell_models ;;
  pam_hold_back)  rtl="pam_sync pam_reset_sync pam_clock_gate pam_ahb pam_regs"; models=$cell_models ;;
  pam_ingest)     rtl="pam_sync pam_reset_sync pam_clock_gate pam_ingest"; models=$cell_models ;;
  pam_pyramid)    rtl="pam_clock_gate pam_pyramid"; models=$cell_models ;;
  pam_normalizer) rtl="pam_clock_gate pam_normalizer"; models=$cell_models ;;
  pam_normalizer_reset) rtl="pam_clock_gate pam_normalizer"; models=$cell_models ;;
  pam_sorter)     rtl="pam_clock_gate pam_sorter"; models=$cell_models ;;
  pam_lane)       rtl="pam_clock_gate pam_lane"; models=$cell_models ;;
  pam_refit)      rtl="pam_clock_gate pam_refit"; models=$cell_models ;;
  pam_smoke)      rtl="$(python3 -c 'import json; print(" ".join(f[4:-3] for f in json.load(open("'"$root"'/design.json"))["files"]))')"
                  models="$sram_models $cell_models" ;;
  *) echo "unknown unit $unit"; exit 2 ;;
esac

list=$work/files.f
{
  echo "$root/tests/unit/${unit}_tb.sv"
  for module in $rtl; do
    if [ -n "$modules" ] && [ -f "$modules/$module.sv" ]; then
      echo "$modules/$module.sv"
    else
      echo "$root/rtl/$module.sv"
    fi
  done
  for model in $models; do echo "$model"; done
} > "$list"
if [ -n "$modules" ] && ! grep -q "^$modules/" "$list"; then
  echo "none of $rtl found in $modules"
  exit 2
fi

# the SRAM models simulate only in their functional form
cd "$root"
if [ -z "$simulator" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    -DFUNCTIONAL -f "$list" --top-module "${unit}_tb" -Mdir "$work/verilator" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }
  "$work/verilator/V${unit}_tb" +verilator+error+limit+100 | tee "$work/run.log" || true
else
  $simulator -DFUNCTIONAL -f "$list" --top "${unit}_tb" 2>&1 | tee "$work/run.log" || true
fi
if grep -q '^BENCH PASS' "$work/run.log" && ! grep -Eq 'BENCH FAIL|%Error|ERROR|Error:|error:|[Aa]ssertion failed' "$work/run.log"; then
  echo "UNIT PASS $unit"
else
  echo "UNIT FAIL $unit"
  exit 1
fi
