# TIMING MODEL
# One corner per session: with both loaded, the fast model took the slow corner's clock-to-output
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The tree is built, so the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name nuc $::env(VIEWS_LIBERTY)
