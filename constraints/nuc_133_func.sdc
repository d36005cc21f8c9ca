# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Held low in function, so every reset passes its synchronizer and every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]
# Held low in function, so every scan flop takes its functional data
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {pix_out_*}]
set_load 0.020 [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.020 [get_ports {scan_out*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT REFERENCE
# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# PIXEL PORTS
# The port budgets keep their share of the period at 9.0 ns, on the assumption that the SoC's side of
# each port scales with its clock. APB keeps its 9 ns of pclk.
set pixel_inputs [get_ports {pix_in_data* pix_in_fv pix_in_lv}]
set pixel_outputs [get_ports {pix_out_data* pix_out_fv pix_out_lv}]
set_input_delay {*}$clk_edge -max 3.0 $pixel_inputs
set_input_delay {*}$clk_edge -min 0.0 $pixel_inputs
set_output_delay {*}$clk_edge -max 3.0 $pixel_outputs
set_output_delay {*}$clk_edge -min 0.0 $pixel_outputs

# OFFSET STREAMS
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$clk_edge -max 4.09 $stream_inputs
set_input_delay {*}$clk_edge -min 0.0 $stream_inputs
set_output_delay {*}$clk_edge -max 4.09 $stream_outputs
set_output_delay {*}$clk_edge -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 9.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max 9.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# SCAN PORTS
set_input_delay {*}$clk_edge -max 4.09 [get_ports {scan_in*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$clk_edge -max 4.09 [get_ports {scan_out*}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out*}]

# CLOCK CROSSING
# The bridge's acknowledge, ready and held read data enter pclk through
# synchronizers or stay still while they cross, so they need only a bounded delay
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The bridge's request and held address and write data enter clk through a
# synchronizer or stay still while they cross, so they need only a bounded delay
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from clk into pclk, as the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from pclk into clk, as the synchronizers take any arrival
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets assert at any time and are released through a synchronizer in
# their own domain, so they need only a bounded delay
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous resets, whose release the synchronizers retime
set_false_path -hold -from [get_ports {rst_n presetn}]
