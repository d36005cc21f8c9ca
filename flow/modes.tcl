# TIMING MODES
# Repairs and reports time both sign-off modes at both corners. Shift adds the hold paths along the
# chains and those between clk and pclk, which the tester drives in phase there. The first named
# mode takes the place of the loaded constraints, so function is read again from its own SDC.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
