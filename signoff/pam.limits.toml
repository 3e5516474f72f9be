# pyramid anchor matcher: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells, the ceiling twice that; three lanes gave about 49,000 at the first synthesis
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock 143 MHz, fabric clock 50 MHz, scan shift 25 MHz

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# pixel port, west edge: 65% of the period to the upstream stage both ways

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.55]
driver = "sg13g2_buf_2"
load_ff = 50

# result port, east edge

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_2"
load_ff = 20

# ahb-lite, clock, reset and scan pins, south edge

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: 2,900 cycles a tile at four lanes, 3,800 at three, 2,000 at six

[[goal]]
figure = "tile_cycles_headroom"
value = "200 + 10800 / bench_lanes - bench_tile_cycles"
min = 0

# outline from rtl freeze: 1.6 wide by 1 tall at 53% starting utilization, die 2272.32 x 1417.50 um

[[goal]]
figure = "die_area_um2"
max = 3221100
