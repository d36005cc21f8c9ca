# ROOT CHAIN
# Where the tree builder takes the clock from its pin at the die's lower edge to the middle of the core
# through a chain of single repeaters, the pin's buffer drives the chain's last buffer directly, as in
# release 1.2. At the grade's period the builder may instead join far branches in twos from the pin on,
# and then there is no chain.
set block [ord::get_db_block]
set chain {}
set net [$block findNet clk]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  lappend chain $inst
  set net [[$inst findITerm X] getNet]
}
if {[llength $chain] >= 3} {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  foreach inst [lrange $chain 1 end-1] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  [$last findITerm A] connect [[$first findITerm X] getNet]
  puts "trunk: [expr {[llength $chain] - 2}] repeaters taken out between [$first getName] and [$last getName]"
}

# ROOT BUFFER
# Where the builder joins far branches in twos, it leaves a small buffer at the pin to drive the first
# pair. The strongest buffer there takes about 160 ps off the mean insertion delay at the slow corner.
set root [$block findInst clkbuf_0_clk]
if {$root eq "NULL"} {
  utl::error FLW 941 "trunk: no buffer clkbuf_0_clk at the clock pin"
}
set before [[$root getMaster] getName]
$root swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
puts "trunk: clkbuf_0_clk sized from $before to sg13g2_buf_16"

# TRUNK BUFFERS
# The buffers of the first levels below the root stand next to their drivers, with a millimetre of
# wire on to their loads. Moved to the middle between the driver and the centre of their loads, they
# split that wire into two halves, which at the fast corner gains more than at the slow one.
set level_nets [list [[$root findITerm X] getNet]]
for {set level 1} {$level <= $::env(CLOCK_TRUNK_LEVELS)} {incr level} {
  set next_nets {}
  foreach net $level_nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
      }
      set out_net [[$buffer findITerm X] getNet]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach load [$out_net getITerms] {
        if {![$load isOutputSignal]} {
          lassign [$load getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      lassign [$buffer getLocation] x y
      set new_x [expr {round(($driver_x + $sum_x / $count) / 2)}]
      set new_y [expr {round(($driver_y + $sum_y / $count) / 2)}]
      $buffer setLocation $new_x $new_y
      puts [format "trunk: level %d %-22s moved %.0f um" $level [$buffer getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}]]
      lappend next_nets $out_net
    }
  }
  set level_nets $next_nets
}
