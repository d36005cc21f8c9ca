# PARASITICS
# The routed DEF is read with the kit's LEFs, so the cuts keep the kit's resistance rather than the flow's
# estimate. One extraction serves both corners: their SPEFs differ only in the capacitance unit.
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_def $::env(VIEWS_DEF)

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts "cut [$layer getName] [$layer getResistance] ohm" }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
