include = "signoff/pam.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"
start = "build/release-1.4/src/build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/pam.def"
gds = "$layout/pam.gds"

# the chip keeps release 1.3's outline, ports, pins and pin order, which release 1.4 kept, so the layout is
# judged against release 1.4's DEF, rebuilt from its commit by make previous
[frozen]
start = "$start/pam.def"
keep = ["ports", "pins", "pin_order", "outline"]

# power recovery by clock gating, release 1.4: at most 45.4 mW at the workload, 15% below release 1.3's
# 53.38 mW, with the energy of the workload run recorded beside it
[[goal]]
figure = "power_mw"
max = 45.4

[[goal]]
figure = "workload_energy_nj"

[decks]
density = true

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
build = "make -o build/flow/pam.def plant-cut-chain"
command = "make -o build/flow/pam.def scan-sim"
needs = ["build/flow/pam.v", "build/flow/4_place.log"]
says = "FAIL chain 3"
release = true

[[fault]]
name = "result_count_without_reset"
patch = "tests/faults/result_count_reset.patch"
command = "make -o build/flow/pam.def xcheck"
needs = ["build/flow/pam.v"]
says = "res_valid is x"
release = true

[[fault]]
name = "heavy_divisor_nets"
build = "python3 scripts/load_nets.py build/flow/pam_slow.spef 'u_normalizer\\.stage5_divisor' 0.3 build/flow/heavy.spef && mv build/flow/heavy.spef build/flow/pam_slow.spef"
command = "make balance-check"
needs = ["build/flow/pam.v", "build/flow/pam_slow.spef"]
says = "FAIL 1 of 10 stages"
release = true

[[fault]]
name = "turned_macro"
build = "python3 scripts/turn_macro.py build/flow/4_place.def build/flow/turned.def && mv build/flow/turned.def build/flow/4_place.def"
command = "make -o build/flow/4_place.def check"
needs = ["build/flow/4_place.def", "build/flow/2_scan.def"]
says = "FAIL macro u_full_mem0 orientation"
release = true

[[fault]]
name = "spare_named_flop"
build = "python3 scripts/spare_name.py build/flow/4_place.def build/flow/spare_named.def --instance 'engine_idle$_DFF_PP1_' && mv build/flow/spare_named.def build/flow/4_place.def"
command = "make -o build/flow/4_place.def check"
needs = ["build/flow/4_place.def", "build/flow/2_scan.def"]
says = "FAIL spare cells"
release = true

[[fault]]
name = "moved_lef_pin"
build = "python3 scripts/move_lef_pin.py build/views/pam.lef build/views/moved.lef pix_valid --dy 0.84 && mv build/views/moved.lef build/views/pam.lef"
command = "make -o build/flow/pam.def -o build/views/pam.lef check-lef"
needs = ["build/flow/pam.def", "build/views/pam.lef"]
says = "FAIL pin pix_valid shapes differ"
release = true

[[fault]]
name = "moved_release_pin"
build = "python3 scripts/move_lef_pin.py build/views/pam.lef build/views/moved.lef pix_valid --dy 0.84 && mv build/views/moved.lef build/views/pam.lef"
command = "make -o build/flow/pam.def -o build/views/pam.lef -o build/release-1.1/pam.lef check-lef-release"
needs = ["build/views/pam.lef", "build/release-1.1/pam.lef"]
says = "FAIL statements differ"
release = true

[[fault]]
name = "skewed_liberty_arc"
build = "python3 scripts/skew_liberty_arc.py build/views/pam_slow.lib build/views/skewed.lib pix_valid setup_rising 0.02 && mv build/views/skewed.lib build/views/pam_slow.lib && rm -f build/own/views/model_slow.txt"
command = "make -o build/flow/pam.def -o build/views/pam.v -o build/views/pam_slow.spef -o build/views/pam_fast.spef -o build/views/pam_slow.lib -o build/views/pam_fast.lib check-liberty"
needs = ["build/views/pam.v", "build/views/pam_slow.spef", "build/views/pam_fast.spef", "build/views/pam_slow.lib", "build/views/pam_fast.lib"]
says = "FAIL slow input pix_valid setup"
release = true

[[fault]]
name = "heavy_worst_net"
build = "python3 scripts/scale_spef_net.py --report build/flow/7_final_timing.rpt --scene func_slow --factor 2 build/views/pam_slow.spef build/views/heavy.spef && mv build/views/heavy.spef build/views/pam_slow.spef"
command = "make -o build/flow/pam.def -o build/views/pam.v -o build/views/pam_slow.spef -o build/views/pam_fast.spef check-slack"
needs = ["build/views/pam.v", "build/views/pam_slow.spef", "build/views/pam_fast.spef", "build/flow/7_final_timing.rpt"]
says = "FAIL func_slow setup"
release = true

[[fault]]
name = "split_spef_net"
build = "make -o build/flow/pam.def -o build/views/pam_slow.spef plant-split-spef"
command = "make -o build/flow/pam.def -o build/views/pam_slow.spef -o build/views/pam_fast.spef check-spef"
needs = ["build/views/pam_slow.spef", "build/views/pam_fast.spef"]
says = "spare_x11_y06_low_5: "
release = true
