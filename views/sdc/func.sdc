set clk_period 7.0
set hclk_period 20.0
set scan_setting 0
set pixel_budget 4.55
set pixel_driver sg13g2_buf_2
set pixel_load 0.05
set result_budget 3.15
set result_driver sg13g2_buf_2

source constraints/common.sdc

# scan ports of the clk chains
# the tester drives scan_in and reads scan_out only in shift mode, at 40 ns; in func mode the 10 ns
# port budget is longer than the clk period, so these paths get a second clk cycle
set_multicycle_path 2 -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
# hold stays at the launching edge
set_multicycle_path 1 -hold -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
# as for scan_in
set_multicycle_path 2 -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# hold stays at the launching edge
set_multicycle_path 1 -hold -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
