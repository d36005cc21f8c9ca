kind = "block"
kit = "ihp-sg13g2"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# PORT BUDGETS
[[timing.port]]
name = ["pix_in_*", "pix_out_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.09]
output_ns = [0.0, 4.09]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_clocks_per_1000_pixels"
max = 1000

[[goal]]
figure = "latency_over_five_lines_clocks"
value = "bench_latency_clocks - 5 * bench_line_period_clocks"
max = 320

# OUTLINE
# Fixed at RTL freeze: die 5,052.00 x 1,258.74 um from 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6355000
max = 6363000
