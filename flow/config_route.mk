# CLOCK TREE
# Leaves of eight at most, for the library's fanout limit. The flags replace the flow's separate
# settings; the router adds a bound on skew of its own (LAYOUT_CTS_ARGS).
export CTS_ARGS = -sink_clustering_size 8 $(LAYOUT_CTS_ARGS)
# The flow drops SDC_FILE after synthesis. From the tree on, both sign-off modes are read under these names.
export FUNC_SDC_FILE = $(NUC_ROOT)/constraints/nuc_func.sdc
export SHIFT_SDC_FILE = $(NUC_ROOT)/constraints/nuc_shift.sdc
export PRE_CTS_TCL = $(NUC_ROOT)/flow/sram_clock_detach.tcl
# Repair waits until the SDCs are read again on the built tree and the SRAM clocks are attached
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NUC_ROOT)/flow/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.1
# The margin covers the change from estimated to extracted wires at the SRAM inputs, whose hold
# is up to 1.1 ns at the slow corner
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(NUC_ROOT)/flow/pre_global_route.tcl

# DETAILED ROUTE
# Fill cells alone, since the kit's decap cells break its rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
