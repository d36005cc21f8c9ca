# CLOCKS
# The tester drives both clocks in phase while the chains shift, so paths
# between them are timed as synchronous
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.27 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Held high in shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Held high in shift, so every clock gate is open and both resets come straight from their pins
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift
set_case_analysis 1 [get_ports {rst_n presetn}]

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
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# SCAN PORTS
set_input_delay {*}$clk_edge -max 10.0 [get_ports {scan_in*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$clk_edge -max 10.0 [get_ports {scan_out*}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {scan_out*}]

# FUNCTIONAL PORTS
# Nothing is captured from them in shift, but they keep the tester's budget so
# that no path from or to them is left untimed.
set clk_inputs [get_ports {pix_in_* s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set clk_outputs [get_ports {pix_out_* s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_edge -max 10.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set_output_delay {*}$pclk_edge -max 10.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs
