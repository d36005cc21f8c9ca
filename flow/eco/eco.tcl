source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {[info exists ::env(LAYOUT_SETTINGS_TCL)]} {
  source $::env(LAYOUT_SETTINGS_TCL)
}
source [file join $::env(NUC_FLOW) modes.tcl]
set eco_dir [file dirname [info script]]
set block [ord::get_db_block]

# OPEN THE BASE LAYERS
# Fill leaves the rows, and the global router records the routed state to change it incrementally
remove_fillers
global_route -start_incremental

# PATCH
source [file join $eco_dir patch.tcl]

# PLACE
# Every cell of the start layout is locked, so only new cells move onto free sites
proc lock_start {lock} {
  global block
  foreach inst [$block getInsts] {
    if {![dict exists $::eco_start_names [$inst getName]]} {
      continue
    }
    if {$lock} {
      dict set ::eco_status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif {[dict exists $::eco_status $inst]} {
      $inst setPlacementStatus [dict get $::eco_status $inst]
    }
  }
}
set ::eco_status [dict create]
lock_start 1
detailed_placement
source [file join $eco_dir clock.tcl]
source [file join $eco_dir scan_enable.tcl]
detailed_placement
source [file join $eco_dir spares.tcl]
detailed_placement
check_placement -verbose

# REPAIR
# Only new cells and the nets that the patch touched may change: the start layout's cells and other
# nets are held, so repair buffers and sizes the patch alone
set touched_names [dict create]
foreach net $::eco_touched {
  dict set touched_names [$net getName] 1
}
proc hold_start {hold} {
  global block touched_names
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_start_names [$inst getName]] && ![string match *_spare_* [$inst getName]]} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [$block getNets] {
    if {!$hold} {
      $net setDoNotTouch 0
      continue
    }
    if {[$net getSigType] ne "SIGNAL" || [dict exists $touched_names [$net getName]]} {
      continue
    }
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::eco_start_names [[$iterm getInst] getName]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
    }
  }
}

# Nets that reach a cell that the start layout lacks, or whose pins the patch changed
proc changed_nets {} {
  global block touched_names
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set redo [dict exists $touched_names [$net getName]]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        if {![dict exists $::eco_start_names [[$iterm getInst] getName]]} {
          set redo 1
          break
        }
      }
    }
    if {$redo} {
      lappend nets $net
    }
  }
  return $nets
}

hold_start 1
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
hold_start 0
lock_start 0

# ROUTE
# Nets whose pins changed or moved lose their wires; the rest keep theirs
proc reroute {label} {
  set count 0
  foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: $count nets rerouted ($label)"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
reroute patch

# HOLD ON THE ROUTED PATCH
# Placement's estimate leaves a few hold misses on the patch once it is routed and extracted, so a
# second round repairs hold on the extracted wires and routes its buffers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
read_spef $::env(RESULTS_DIR)/eco_route.spef
report_worst_slack -min
global_route -start_incremental
hold_start 1
lock_start 1
repair_timing -hold -hold_margin 0.05
detailed_placement
hold_start 0
lock_start 0
reroute hold
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb

# SCAN CHAINS
# Each chain is followed from its input port through scan data pins, buffers, delay cells and inverter
# pairs, to its output port. Its length goes to the report that the scan shift test reads.
set report [open $::env(ECO_SCAN_REPORT) w]
puts $report "chain  flops  lockups    hops_um first .. last"
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set first ""
  set last ""
  while {1} {
    set next {}
    set port_end 0
    foreach copy [scan_copies $net] {
      foreach iterm [$copy getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} {
          lappend next $iterm
        }
      }
      foreach bterm [$copy getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set port_end 1
        }
      }
    }
    if {$port_end && [llength $next] == 0} {
      break
    }
    if {[llength $next] != 1 || $flops > 100000} {
      utl::error FLW 940 "eco: chain $chain splits or ends at net [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match sg13g2_dll* [[$inst getMaster] getName]]} {
      incr lockups
    } else {
      incr flops
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  puts $report [format "%-6d %6d %8d %10s %s .. %s" $chain $flops $lockups - $first $last]
}
close $report
