include = "signoff/pam.limits.toml"
design = "design.json"

[vars]
layout = "build/eco"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/pam.def"
gds = "$layout/pam.gds"

# release 1.1 is a functional ECO on release 1.0's routed layout, rebuilt from its commit by make start
[frozen]
start = "build/start/src/build/flow/pam.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_048867_", "_048868_", "_048869_", "_048876_", "_048877_", "_048878_", "_048879_", "_048880_", "_048881_",
  "_048882_", "_048883_", "_048884_", "_048885_", "_048886_", "_048887_", "_048888_", "_048889_", "_048890_",
  "_048891_", "_048892_", "_048893_", "_048894_", "_048895_", "_048898_", "_048899_", "_048900_", "_048901_",
  "_048902_", "_048903_", "_048904_", "_048905_", "_048906_", "_048907_", "_051323_", "_051324_", "_051325_",
  "_051326_", "_051327_", "_051328_", "_051329_", "_051330_", "_051331_", "_051332_", "_051334_", "_051335_",
  "_051336_", "_051337_", "_051358_", "_051359_", "_051360_", "_051361_", "_051362_", "_051363_", "_051364_",
  "_051365_", "_051366_", "_051367_", "_051368_", "_051369_", "_051370_", "_051371_", "_051372_", "_051373_",
  "_051374_", "_051375_", "_051376_", "_051377_", "rebuffer6348", "u_refit.falling$_DFFE_PP_"
]
reason = "the patch removes u_refit.falling, a sink of the clock tree, which held the direction of the convex one-sided fit that release 1.1 no longer uses, and the cells of the changed registers' old cones that then drive nothing; the names are those of the patch report (build/eco/patch.rpt)"

# the ECO's own targets, derived in the integration notes, section Release 1.1
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 610

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 0 of htrans only tells SEQ from NONSEQ and BUSY from IDLE, and the subordinate treats each pair alike"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_port_sync.sync_stage1", "u_reset_sync.u_port_sync.sync_stage2"]
modes = ["func"]
reason = "the clk reset pin is caught by a two-stage reset synchronizer and released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.host_req", "u_regs.host_ack", "u_regs.host_busy", "u_regs.irq_level", "u_regs.clk_up"]
reason = "the levels of the four-phase AHB handshake, the clk domain's up flag and the interrupt, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_addr", "u_ahb.host_size", "u_ahb.host_write", "u_ahb.host_wdata"]
reason = "held in hclk registers from before the request rises until its acknowledge is seen, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_error", "u_regs.host_rdata"]
reason = "held in clk registers from before the acknowledge rises until the request falls, and taken in hclk only after the synchronized acknowledge"

[[rebuilt]]
committed = "views/pam.lef"
built = "build/views/pam.lef"

[[rebuilt]]
committed = "views/pam_slow.lib"
built = "build/views/pam_slow.lib"

[[rebuilt]]
committed = "views/pam_fast.lib"
built = "build/views/pam_fast.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/views/sdc/*.sdc"

[[rebuilt]]
committed = "views/pam_balance.rpt"
built = "build/views/pam_balance.rpt"

[[fault]]
name = "cut_scan_chain"
build = "make -o build/eco/pam.def plant-cut-chain"
command = "make -o build/eco/pam.def scan-sim"
needs = ["build/eco/pam.v"]
says = "FAIL chain 3"
release = true

[[fault]]
name = "result_count_without_reset"
patch = "tests/faults/result_count_reset.patch"
command = "make -o build/eco/pam.def xcheck"
needs = ["build/eco/pam.v"]
says = "res_valid is x"
release = true

[[fault]]
name = "heavy_divisor_nets"
build = "python3 scripts/load_nets.py build/eco/pam_slow.spef 'u_normalizer\\.stage5_divisor' 0.3 build/eco/heavy.spef && mv build/eco/heavy.spef build/eco/pam_slow.spef"
command = "make balance-check"
needs = ["build/eco/pam.v", "build/eco/pam_slow.spef"]
says = "FAIL 1 of 10 stages"
release = true

[[fault]]
name = "turned_macro"
build = "python3 scripts/turn_macro.py build/start/src/build/flow/4_place.def build/start/src/build/flow/turned.def && mv build/start/src/build/flow/turned.def build/start/src/build/flow/4_place.def"
command = "make -o build/start/src/build/flow/4_place.def check"
needs = ["build/start/src/build/flow/4_place.def", "build/start/src/build/flow/2_scan.def"]
says = "FAIL macro u_full_mem0 orientation"
release = true

[[fault]]
name = "moved_lef_pin"
build = "python3 scripts/move_lef_pin.py build/views/pam.lef build/views/moved.lef pix_valid --dy 0.84 && mv build/views/moved.lef build/views/pam.lef"
command = "make -o build/eco/pam.def -o build/views/pam.lef check-lef"
says = "FAIL pin pix_valid shapes differ"
release = true

[[fault]]
name = "skewed_liberty_arc"
build = "python3 scripts/skew_liberty_arc.py build/views/pam_slow.lib build/views/skewed.lib pix_valid setup_rising 0.02 && mv build/views/skewed.lib build/views/pam_slow.lib && rm -f build/own/views/model_slow.txt"
command = "make -o build/eco/pam.def -o build/views/pam.v -o build/views/pam_slow.spef -o build/views/pam_fast.spef -o build/views/pam_slow.lib -o build/views/pam_fast.lib check-liberty"
says = "FAIL slow input pix_valid setup"
release = true

[[fault]]
name = "heavy_worst_net"
build = "python3 scripts/scale_spef_net.py --report build/eco/7_final_timing.rpt --scene func_slow --factor 2 build/views/pam_slow.spef build/views/heavy.spef && mv build/views/heavy.spef build/views/pam_slow.spef"
command = "make -o build/eco/pam.def -o build/views/pam.v -o build/views/pam_slow.spef -o build/views/pam_fast.spef check-slack"
needs = ["build/views/pam.v", "build/views/pam_slow.spef", "build/views/pam_fast.spef", "build/eco/7_final_timing.rpt"]
says = "FAIL func_slow setup"
release = true
