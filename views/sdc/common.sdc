source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]

# mode
# scan_mode selects the reset bypass and blocks SRAM writes, 0 in func and 1 in shift
set_case_analysis $scan_setting [get_ports scan_mode]
# scan_en selects the scan data of every flip-flop, 0 in func and 1 in shift
set_case_analysis $scan_setting [get_ports scan_en]

# drivers and loads
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set result_inputs [get_ports res_ready]
set clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[7]}]
set test_inputs [get_ports {scan_mode scan_en}]

set pixel_outputs [get_ports pix_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[7]}]

set_driving_cell -lib_cell $pixel_driver -pin X $pixel_inputs
set_driving_cell -lib_cell $result_driver -pin X $result_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $clk_inputs $hclk_inputs $test_inputs [get_ports {clk hclk rst_n}]]
set_load $pixel_load $pixel_outputs
set_load 0.02 [concat $result_outputs $clk_outputs $hclk_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clk interfaces
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

set_input_delay {*}$outside -max $result_budget $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set_input_delay {*}$outside -max 10.0 [concat $clk_inputs $test_inputs]
set_input_delay {*}$outside -min 0 [concat $clk_inputs $test_inputs]
set_output_delay {*}$outside -max 10.0 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# hclk interfaces
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 $hclk_inputs
set_input_delay {*}$outside -min 0 $hclk_inputs
set_input_delay {*}$outside -max 10.0 -add_delay $test_inputs
set_input_delay {*}$outside -min 0 -add_delay $test_inputs
set_output_delay {*}$outside -max 10.0 $hclk_outputs
set_output_delay {*}$outside -min 0 $hclk_outputs

# asynchronous reset
# rst_n carries no budget of its own: its release is synchronized inside, and the bound below holds it
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
# rst_n may change at any time, so its way to the reset synchronizer and, in scan mode, to every clk
# flip-flop is bounded to one clk period instead of timed
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# the AHB request reaches clk through a two-stage synchronizer while its address and data are held,
# so these paths are bounded to one clk period to keep the bits of a word together
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the acknowledge, the held response and the interrupt reach hclk the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the hold-back after an hclk reset needs the hresetn tree, the request's crossing and busy's crossing to
# add up to less than 26 ns, so the handshake's three crossings get a tighter bound than the rest
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_ahb.host_req$_*}] -to [get_cells {u_regs.u_req_sync.sync_stage1$_*}]
# as for the request
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_regs.host_busy$_*}] -to [get_cells {u_ahb.u_busy_sync.sync_stage1$_*}]
# as for the request
set_max_delay 4.0 -ignore_clock_latency -from [get_cells {u_regs.host_ack$_*}] -to [get_cells {u_ahb.u_ack_sync.sync_stage1$_*}]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
