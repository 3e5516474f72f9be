set clk_period 40.0
set hclk_period 40.0
set scan_setting 1
set pixel_budget 10.0
set pixel_driver sg13g2_buf_4
set pixel_load 0.02
set result_budget 10.0
set result_driver sg13g2_buf_4

source constraints/common.sdc
