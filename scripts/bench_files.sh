#!/usr/bin/env bash
# the kit's SRAM and cell models, the RTL and the top-level testbench, one file a line
set -euo pipefail
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist; do
  echo "$sram/$macro.v"
done
echo "$cells/sg13g2_stdcell.v"
echo "$cells/sg13g2_udp.v"
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
