include = "signoff/pam.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def = "$layout/pam.def"
gds = "$layout/pam.gds"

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
