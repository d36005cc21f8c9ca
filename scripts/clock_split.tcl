# LIBRARIES
set corner $::env(SPLIT_CORNER)
if {$corner ni {slow fast}} {
  puts "clock split: FAIL, corner \"$corner\" is neither slow nor fast"
  exit 1
}
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}

# DESIGN
read_def $::env(SPLIT_DEF)
read_spef $::env(SPLIT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

# Rising clk arrival at a pin, midway between early and late
array set arrivals {}
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![info exists ::arrivals($name)]} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "clock split: FAIL, no clk arrival at $name"
      exit 1
    }
    set ::arrivals($name) [expr {($early + $late) / 2}]
  }
  return $::arrivals($name)
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# REGISTERS
# Each register's path is walked back to the clock port: a net's delay is its load's arrival less its
# driver's, a cell's its output's less its input's. Wire delay is also summed by depth from the port.
set registers 0
set total 0.0
set wires 0.0
set cells 0.0
array set by_depth {}
foreach pin [all_registers -clock_pins -clock clk] {
  set total [expr {$total + [arrival $pin]}]
  set load [sta::sta_to_db_pin $pin]
  set path_wires {}
  while {1} {
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      lappend path_wires [arrival [sta_pin $load]]
      break
    }
    lappend path_wires [expr {[arrival [sta_pin $load]] - [arrival [sta_pin $driver]]}]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      puts "clock split: FAIL, [$inst getName] in the clock path has neither A nor CLK"
      exit 1
    }
    set cells [expr {$cells + [arrival [sta_pin $driver]] - [arrival [sta_pin $input]]}]
    set load $input
  }
  set depth 0
  foreach delay [lreverse $path_wires] {
    set by_depth($depth) [expr {([info exists by_depth($depth)] ? $by_depth($depth) : 0.0) + $delay}]
    set wires [expr {$wires + $delay}]
    incr depth
  }
  incr registers
}
if {!$registers} {
  puts "clock split: FAIL, no register clocked by clk"
  exit 1
}

# FIGURES
puts [format "clock split: %s, %d registers, mean arrival %.4f ns, cells %.4f ns, wires %.4f ns" \
  $corner $registers [expr {$total / $registers}] [expr {$cells / $registers}] [expr {$wires / $registers}]]
foreach depth [lsort -integer [array names by_depth]] {
  puts [format "clock split: %s, wire into depth %d (0 is the port's net) %.4f ns" $corner $depth \
    [expr {$by_depth($depth) / $registers}]]
}
puts "clock split: done"
