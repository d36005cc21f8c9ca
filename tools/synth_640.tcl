lassign $argv out_dir stages sdc_file
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The standard cells come first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wires would come from the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# CELLS
# Scan flops belong to the layout's scan insertion, delay cells to hold repair,
# and the plain clock gate has no test enable.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2}
set_thread_count 8

# DESIGN
read_rtl -top nuc -parameter STAGES=$stages {*}$sources

# REGISTERS
# Every register of the source keeps its own flop and polarity, so the netlist
# can be compared with the source register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
# The gate with a test enable is taken, so that test mode can open every gate
set_clock_gating -cells sg13g2_slgcp_1

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are inferred only where the clear of their registers is timed from
# one clock, so synthesis times the resets and the test control in place of the
# bounds that sign-off gives them.
unset_path_exceptions -from [get_ports {rst_n presetn}]
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]
set_input_delay 0.0 -clock pclk [get_ports presetn]

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/nuc_synth.v
write_hints $out_dir/hints

# REPORTS
report_results > $out_dir/reports/results.txt
report_design_area > $out_dir/reports/area.txt
report_cell_usage > $out_dir/reports/cells.txt
report_cell_usage -flat > $out_dir/reports/cells_flat.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_wns > $out_dir/reports/slack.txt
report_tns >> $out_dir/reports/slack.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.txt
