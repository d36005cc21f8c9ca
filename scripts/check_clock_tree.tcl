# INPUTS
foreach name {CLOCK_TREE_DEF CLOCK_TREE_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "clock tree report: FAIL, $name names no readable file"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
if {[info exists ::env(CLOCK_TREE_MACROS)]} {
  set macros $::env(CLOCK_TREE_MACROS)
}

# LIBRARIES
# The layout's own technology and cell LEF come from the flow's platform, whose via rules its DEF names
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# DESIGN
read_def $::env(CLOCK_TREE_DEF)

# TIMING LIBRARIES
set corners {slow fast}
set corner_suffix {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_suffix $corner] cell_suffix macro_suffix
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
  }
}

# CONSTRAINTS
read_sdc $::env(CLOCK_TREE_SDC)
if {![llength [all_clocks]]} {
  puts "clock tree report: FAIL, the SDC defines no clock"
  exit 1
}
set_propagated_clock [all_clocks]

# PLACEMENT
# An unplaced design would give wires of no length, so its figures would mean nothing
set unplaced 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![$instance isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "clock tree report: FAIL, $unplaced instances are not placed"
  exit 1
}

# PARASITICS
# Without a SPEF the wires are estimated from placement, and the report says so
set spefs {}
foreach corner $corners {
  set variable CLOCK_TREE_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set spefs $corner $::env($variable)
  }
}
if {[dict size $spefs] == [llength $corners]} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
  set wires "extracted"
} elseif {[dict size $spefs] == 0} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  puts "clock tree report: FAIL, a SPEF is given for [dict keys $spefs] but not for every corner of $corners"
  exit 1
}

# PORT WINDOWS
# A release can bound the mean clk arrival at the port registers in each corner, as "min max" in ns
set windows {}
foreach corner $corners {
  set variable CLOCK_TREE_PORT_WINDOW_[string toupper $corner]
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    continue
  }
  if {[scan $::env($variable) "%f %f %s" floor ceiling rest] != 2 || $floor > $ceiling} {
    puts "clock tree report: FAIL, $variable is \"$::env($variable)\", not a minimum and a maximum in ns"
    exit 1
  }
  dict set windows $corner [list $floor $ceiling]
}

# SINKS
# A sink is the clock pin of a flip-flop or an SRAM; clock gates pass the clock on and are no sinks
proc clock_sinks {clock} {
  set registers {}
  set srams {}
  set others 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$pin instance]
    set cell [get_name [get_lib_cells -of_objects $instance]]
    if {[string match RM_IHPSG13_* $cell]} {
      lappend srams $pin
    } elseif {[string match sg13g2_*df* $cell]} {
      lappend registers $pin
    } else {
      incr others
    }
  }
  return [list $registers $srams $others]
}

# Registers that take data from the pixel, stream or register-bus ports, or give data to them, through
# logic alone. Port budgets count from the clock's arrival, so these set the ports' timing.
proc port_registers {registers} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach {direction step} {INPUT forward OUTPUT backward} {
    set queue {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [regexp {^(pix|s_axis|m_axis|apb)_} [$bterm getName]]} {
        lappend queue [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        set master [[$instance getMaster] getName]
        set output [$iterm isOutputSignal]
        if {($step eq "forward") == $output} {
          continue
        }
        if {[string match sg13g2_*df* $master]} {
          dict set names [string map {\\ {}} [$instance getName]] 1
        } elseif {![string match RM_IHPSG13_* $master]} {
          foreach other [$instance getITerms] {
            if {[$other isOutputSignal] == ($step eq "forward") && [$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  if {![dict size $names]} {
    error "no register takes data from or gives data to the pixel, stream or register-bus ports"
  }
  return [lmap pin $registers {expr {[dict exists $names [string map {\\ {}} [get_full_name [$pin instance]]]] ? $pin : [continue]}}]
}

# Reads the rising-edge arrival of the clock at a pin, midway between early and late
proc arrival {clock corner pin} {
  sta::with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of [get_name $clock] at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list $count [lindex $sorted 0] $mean [lindex $sorted end]]
}

# REPORT
puts "clock tree report on [file tail $::env(CLOCK_TREE_DEF)], wires $wires"
puts [format "%-6s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count "min ns" "mean ns" "max ns" "skew ns"]
set failures 0
set judged {}
foreach clock [all_clocks] {
  lassign [clock_sinks $clock] registers srams others
  if {![llength $registers]} {
    puts "FAIL clock [get_name $clock] reaches no register"
    incr failures
    continue
  }
  if {$others} {
    puts "[get_name $clock] also clocks $others latches or clock gates, which are left out"
  }
  foreach corner $corners {
    set means {}
    foreach {kind pins} [list registers $registers ports [port_registers $registers] srams $srams] {
      if {![llength $pins]} {
        continue
      }
      set values [lmap pin $pins {arrival $clock $corner $pin}]
      lassign [summary $values] count low mean high
      dict set means $kind $mean
      puts [format "%-6s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" \
        [get_name $clock] $corner $kind $count $low $mean $high [expr {$high - $low}]]
    }
    if {[dict exists $means srams]} {
      puts [format "%-6s %-6s SRAM clock pins lead the register mean by %.3f ns" [get_name $clock] $corner \
        [expr {[dict get $means registers] - [dict get $means srams]}]]
    }

    # The window is judged on the mean as printed, to the picosecond
    if {[get_name $clock] eq "clk" && [dict exists $windows $corner]} {
      lassign [dict get $windows $corner] floor ceiling
      set mean [format %.3f [dict get $means ports]]
      if {$mean < $floor || $mean > $ceiling} {
        puts [format "FAIL clk %s port-register mean %.3f ns lies outside %.3f to %.3f ns" $corner $mean $floor $ceiling]
        incr failures
      } else {
        puts [format "%-6s %-6s port-register mean %.3f ns lies within %.3f to %.3f ns" clk $corner $mean $floor $ceiling]
      }
      lappend judged $corner
    }
  }
}
foreach corner [dict keys $windows] {
  if {$corner ni $judged} {
    puts "FAIL clk has no port-register mean in the $corner corner to hold to its window"
    incr failures
  }
}
if {$failures} {
  puts "clock tree report: FAIL"
  exit 1
}
puts "clock tree report: done"
