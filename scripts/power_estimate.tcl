# Power of a layout stage at the typical corner, with the activity of a sign-off run of the workload
# applied by name. A register keeps its name in every build, so its pins take the activity that the
# run saw; a clock gate's output takes that of its registers' clock pins. Other cells get the
# activity that the timer propagates from these.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set database $::env(POWER_DB)
set activity_file $::env(POWER_ACTIVITY)
set table_file $::env(POWER_TABLE)
set stage $::env(POWER_STAGE)

# DESIGN
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $database
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$stage eq "routed"} {
  extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
} elseif {$stage eq "global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# The run gives transitions a second, and the libraries' time unit is the nanosecond
set count 0
set lines 0
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set seen([string map {\\ {}} $name]) [list $density $duty]
    incr lines
  }
}
close $channel
if {$lines == 0} {
  error "power estimate: no activity read from $activity_file"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists seen($name)]} {
    lassign $seen($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
set gates 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [string map {\\ {} / .} [get_full_name $inst]]
  if {[string match sg13g2_*df* $master] || [string match RM_IHPSG13* $master]} {
    foreach pin [get_pins -of_objects $inst] {
      set key $name.[get_property $pin lib_pin_name]
      if {[info exists seen($key)]} {
        lassign $seen($key) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr count
      }
    }
  } elseif {[string match sg13g2_*lgcp* $master]} {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set key [string map {\\ {} / .} [get_full_name $load]]
      if {[info exists seen($key)]} {
        lassign $seen($key) density duty
        set_power_activity -pins $output -density [expr {$density * 1e-9}] -duty $duty
        incr gates
        break
      }
    }
  }
}
puts "power estimate: $lines activities read, $count register and SRAM pins and $gates gate outputs set"

# POWER
report_power
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
if {[info exists ::env(POWER_DEF)]} {
  write_def $::env(POWER_DEF)
}
