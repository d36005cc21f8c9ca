source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
source [file join [file dirname [info script]] modes.tcl]

# Routed stages are extracted, earlier ones estimated from placement. The extraction reaches the
# timer only through a SPEF file.
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
  write_spef $spef
  read_spef $spef
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set report [open $::env(REPORT_FILE) w]
puts $report "[file rootname $::env(STAGE_DB)], wires $wires"

# SLACK BY MODE AND CORNER
set scenes {slow fast shift_slow shift_fast}
foreach {check delay} {setup max hold min} {
  foreach corner $scenes {
    set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack]
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $report [format "%-5s %-10s WNS %7.3f ns, worst slack %7.3f ns, TNS %9.3f ns, %5d of %d endpoints failing" \
      $check $corner [expr {min(0.0, $worst)}] $worst $total $failing [llength $ends]]
    set lines {}
    foreach end [lrange $ends 0 9] {
      lappend lines [format "  %7.3f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    dict set worst_paths $check $corner $lines
  }
}

# SRAM INPUT HOLD
foreach corner {slow fast} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -filter "direction == input" [$inst getName]/*]
    }
  }
  set ends [find_timing_paths -corner $corner -path_delay min -to $pins -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  puts $report [format "hold  %-4s at SRAM inputs: worst slack %.3f ns over %d endpoints" $corner \
    [get_property [lindex $ends 0] slack] [llength $ends]]
}
puts $report ""

# CELLS
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name]} {
    dict incr counts "hold buffers"
  } elseif {[string match clkbuf* $name]} {
    dict incr counts "clock tree buffers"
  } elseif {[string match *_clock_* $name] && [string match sg13g2_buf_* $master]} {
    dict incr counts "SRAM clock buffers"
  } elseif {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    dict incr counts "fill cells"
  } elseif {[string match sg13g2_antenna* $master]} {
    dict incr counts "antenna diodes"
  }
  dict incr counts "all instances"
}
dict for {kind count} $counts {
  puts $report [format "%-20s %7d" $kind $count]
}
with_output_to_variable area {report_design_area}
puts $report [string trim $area]
puts $report ""

# WORST PATHS
foreach check {setup hold} {
  foreach corner $scenes {
    puts $report "$check, $corner"
    puts $report [join [dict get $worst_paths $check $corner] \n]
  }
}
puts $report ""
close $report

report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 >> $::env(REPORT_FILE)
foreach corner {fast shift_slow} {
  report_checks -corner $corner -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 >> $::env(REPORT_FILE)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE)
