source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
estimate_parasitics -placement

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(?:u_stage\[(\d+)\]|g_stage\[(\d+)\]\.u_stage)[./]} $name -> a b]} {
    return "u_stage\[$a$b\]"
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^[a-z_]+(\[\d+\])?$} $name]} {
    return port
  }
  return top
}

set report [open $::env(REPORT_FILE) w]

# SETUP AT THE SLOW CORNER
set ends [find_timing_paths -corner slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set worst ""
set total 0.0
set failing 0
foreach end $ends {
  set slack [get_property $end slack]
  if {$worst eq ""} {
    set worst $slack
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
}
puts $report "setup, slow corner, func: WNS [format %.3f [expr {min(0.0, $worst)}]] ns, worst slack [format %.3f $worst] ns, TNS [format %.3f $total] ns, $failing of [llength $ends] endpoints failing"
puts $report ""

# WORST ENDPOINT OF EACH UNIT
set unit_worst [dict create]
foreach end $ends {
  set finish [get_full_name [get_property $end endpoint]]
  set unit [unit_of $finish]
  if {![dict exists $unit_worst $unit]} {
    dict set unit_worst $unit [list [get_property $end slack] [get_full_name [get_property $end startpoint]] $finish]
  }
}
puts $report [format "%-14s %8s  %s" unit slack "start -> end"]
dict for {unit entry} $unit_worst {
  lassign $entry slack start finish
  puts $report [format "%-14s %8.3f  %s -> %s" $unit $slack $start $finish]
}
puts $report ""

# WORST PATHS
puts $report [format "%8s  %-12s %-12s %s" slack from to "start -> end"]
foreach end [lrange $ends 0 19] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $report [format "%8.3f  %-12s %-12s %s -> %s" [get_property $end slack] [unit_of $start] [unit_of $finish] $start $finish]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 >> $::env(REPORT_FILE)
