if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the registers' mean clock arrival once the tree stands, so the SDC is read again
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# SRAM CLOCKS
source [file join [file dirname [info script]] sram_clock_attach.tcl]

# REPAIR
# Both corners are loaded, so hold is repaired where the slow corner's SRAM hold binds as well as at
# the fast one, and in both modes
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
