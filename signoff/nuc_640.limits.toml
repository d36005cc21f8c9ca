kind = "block"
kit = "ihp-sg13g2"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.0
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
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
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
