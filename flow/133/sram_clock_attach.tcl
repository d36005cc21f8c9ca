# Reads the rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 921 "sram clock: no arrival of $clock at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Hangs an SRAM's clock pin on a chain of buffers from the branch that comes nearest to the target
# arrival, given the delay of a stage and of a micron of the chain; returns {branch arrival stages
# distance buffers nets}
proc attach_sram {sram target stage_delay wire_delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set end_y [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? $pin_y + 10 * $dbu : $pin_y - 20 * $dbu}]
  set best ""
  set best_cost 1e9
  foreach branch $::sram_branches {
    lassign $branch branch_net arrival x y loads
    if {[dict exists $::sram_added $branch_net]} {
      incr loads [dict get $::sram_added $branch_net]
    }
    if {$loads >= 8} {
      continue
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $end_y)) / double($dbu)}]
    set chain_wire [expr {$wire_delay * $distance}]
    set stages [expr {max(1 + int(ceil($distance / $::sram_chain_span)), round(($target - $arrival - $chain_wire) / $stage_delay))}]
    set cost [expr {abs($arrival + $stages * $stage_delay + $chain_wire - $target) + 0.0001 * $distance + 0.01 * $stages}]
    if {$cost < $best_cost} {
      set best [list $branch_net $arrival $x $y $stages $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 922 "sram clock: no branch with room for [$sram getName]"
  }
  lassign $best branch_net arrival x y stages distance
  dict incr ::sram_added $branch_net
  set name [string map {\\ {} . _ [ _ ] {}} [$sram getName]]_clock
  set net $branch_net
  set buffers {}
  set nets {}
  for {set i 0} {$i < $stages} {incr i} {
    set share [expr {$stages == 1 ? 1.0 : double($i) / ($stages - 1)}]
    set master [expr {$i == $stages - 1 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer_$i]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $share)}] [expr {round($y + ($end_y - $y) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$i]
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
    lappend nets $net
  }
  $pin connect $net
  return [list $branch_net $arrival $stages $distance $buffers $nets]
}

# TREE BRANCHES
# Every net of the tree that buffers alone lead to from the SRAMs' clock net, without a clock gate
# between, with the place of its driver, its arrival at the slow corner and its load count
set root [lindex $::sram_clock_pins 0 1]
set clock [get_name [get_property [get_ports [[lindex [$root getBTerms] 0] getName]] clocks]]
# The hook runs inside a procedure, so what attach_sram shares is global
set ::sram_branches {}
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lassign [$inst getLocation] x y
      lappend ::sram_branches [list $net [clock_arrival $clock $driver slow] $x $y [expr {[$net getITermCount] - 1}]]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend queue [[output_iterm $inst] getNet]
    }
  }
}
puts "sram clock: [llength $::sram_branches] branches of $clock without a clock gate"

# EARLY BRANCH
# Each SRAM gets a chain of buffers of its own, from beside the driver of a branch to its clock pin,
# with a buffer every SRAM_CHAIN_SPAN um at most. The branch keeps its time for its registers, the SRAM pin sees
# a sharp edge, and the chain's delay grows evenly with its length. A second pass builds again the
# chains that missed the lead by over 40 ps, with stage and wire delays fitted to the first one.
# The lead and the longest span of a stage come from the configuration
set lead $::env(SRAM_CLOCK_LEAD)
set ::sram_chain_span $::env(SRAM_CHAIN_SPAN)
set target [expr {[mean_clock_arrival $clock slow] - $lead}]
set ::sram_added [dict create]
set chains [dict create]
foreach entry $::sram_clock_pins {
  set sram [lindex $entry 0]
  dict set chains $sram [attach_sram $sram $target 0.14 0.0001]  ;# ns a stage, ns a micron
}
estimate_parasitics -placement

# Least squares of chain delay = stages * stage_delay + distance * wire_delay
lassign {0.0 0.0 0.0 0.0 0.0} ss sd dd st dt
dict for {sram chain} $chains {
  lassign $chain branch_net arrival stages distance
  set delay [expr {[clock_arrival $clock [get_pins [$sram getName]/A_CLK] slow] - $arrival}]
  set ss [expr {$ss + $stages * $stages}]
  set sd [expr {$sd + $stages * $distance}]
  set dd [expr {$dd + $distance * $distance}]
  set st [expr {$st + $stages * $delay}]
  set dt [expr {$dt + $distance * $delay}]
}
set stage_delay 0.14
set wire_delay 0.0001
set determinant [expr {$ss * $dd - $sd * $sd}]
if {abs($determinant) > 1e-6 * $ss * $dd} {
  set stage_delay [expr {($st * $dd - $dt * $sd) / $determinant}]
  set wire_delay [expr {($ss * $dt - $sd * $st) / $determinant}]
}
puts [format "sram clock: chains take %.3f ns a stage and %.3f ns a millimetre" $stage_delay [expr {$wire_delay * 1000}]]

set target [expr {[mean_clock_arrival $clock slow] - $lead}]
set rebuilt 0
dict for {sram chain} $chains {
  lassign $chain branch_net arrival stages distance buffers nets
  set reached [clock_arrival $clock [get_pins [$sram getName]/A_CLK] slow]
  if {abs($reached - $target) <= 0.04} {
    continue
  }
  [$sram findITerm A_CLK] disconnect
  foreach buffer $buffers net $nets {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  dict incr ::sram_added $branch_net -1
  dict set chains $sram [attach_sram $sram $target $stage_delay $wire_delay]
  incr rebuilt
}
puts "sram clock: $rebuilt chains built again"
dict for {sram chain} $chains {
  foreach buffer [lindex $chain 4] {
    set_dont_touch [get_cells [$buffer getName]]
  }
}
estimate_parasitics -placement

# FIGURES
foreach corner {slow fast} {
  set mean [mean_clock_arrival $clock $corner]
  dict for {sram chain} $chains {
    lassign $chain branch_net arrival stages
    set pin [get_pins [$sram getName]/A_CLK]
    set reached [clock_arrival $clock $pin $corner]
    puts [format "sram clock: %-38s %-4s from %-18s %d buffers, arrival %.3f ns, register mean %.3f ns, lead %.3f ns, slew %.3f ns" \
      [$sram getName] $corner [$branch_net getName] $stages $reached $mean [expr {$mean - $reached}] \
      [get_property $pin slew_max_rise]]
  }
}
