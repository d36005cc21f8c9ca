# The tree builder takes the clock from its pin at the die's lower edge to the middle of the core
# through a chain of repeaters. The pin's buffer drives the chain's last buffer directly instead, which
# takes one stage out of every path and brings the mean insertion delay back to that of release 1.1,
# whose registers sit behind a gate and a single buffer.
set block [ord::get_db_block]
set root_net [$block findNet clk]
set chain {}
set net $root_net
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
if {[llength $chain] < 3} {
  utl::error FLW 931 "trunk: the clock's root chain has [llength $chain] buffers, expected three or more"
}
set first [lindex $chain 0]
set last [lindex $chain end]
set first_net [[$first findITerm X] getNet]
foreach inst [lrange $chain 1 end-1] {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
[$last findITerm A] connect $first_net
puts "trunk: [expr {[llength $chain] - 2}] repeaters taken out between [$first getName] and [$last getName]"
