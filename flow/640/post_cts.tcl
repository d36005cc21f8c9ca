if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}
set flow_dir [file dirname [file dirname [info script]]]

# TRUNK
source $flow_dir/lp/trunk.tcl

# CONSTRAINTS ON THE TREE
source $flow_dir/modes.tcl
estimate_parasitics -placement

# SRAM CLOCKS
source $flow_dir/133/sram_clock_attach.tcl

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# SPARES
source $flow_dir/lp/spares.tcl
source $flow_dir/modes.tcl
