set clk_period 40.0
set hclk_period 40.0
set pixel_budget 10.0
set result_budget 10.0
set scan_setting 1

source constraints/common.sdc
