# READ REGISTER CLOCKS
# Where an SRAM's own clock chain can't reach its lead, the registers that take its read data straight
# from its pins get their clock later through one to four buffers in front of their clock pins, on each leaf net
# apart. Their paths onward lose the same time, and the repair that follows sees them.
set read_lead $::env(SRAM_READ_LEAD)
set block [ord::get_db_block]
set db [ord::get_db]
set delayed 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set sram_arrival [clock_arrival clk [get_pins [$sram getName]/A_CLK] slow]

  # Read registers by the leaf net that clocks them
  set groups [dict create]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      set clock_pin [$register findITerm CLK]
      if {$register eq $sram || $clock_pin eq "NULL"} {
        continue
      }
      set lead [expr {[clock_arrival clk [get_pins [$register getName]/CLK] slow] - $sram_arrival}]
      dict lappend groups [[$clock_pin getNet] getName] [list $clock_pin $lead]
    }
  }

  # A buffer delays a leaf net by some 0.17 ns at the slow corner, so the far SRAMs' registers take
  # up to four
  dict for {net_name members} $groups {
    set shortfall 0.0
    foreach member $members {
      set shortfall [expr {max($shortfall, $read_lead - [lindex $member 1])}]
    }
    if {$shortfall < 0.02} {
      continue
    }
    set pins [lmap member $members {get_pins [[[lindex $member 0] getInst] getName]/CLK}]
    set count [expr {min(4, int(ceil($shortfall / 0.17)))}]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name read_delay -net_name read_delay]
      set_dont_touch $buffer
    }
    incr delayed
    puts [format "read delay: %-40s %-24s %2d registers, shortfall %.3f ns, %d buffers" [$sram getName] $net_name [llength $members] $shortfall $count]
  }
}
estimate_parasitics -placement
puts "read delay: $delayed leaf nets delayed"
