# SCAN ENABLE
# Repair leaves the scan enable's tree alone, since the enable is constant in function, and every net
# of it already drives eight loads. The new flops' scan enables therefore come from a small tree of
# their own: a tap buffer beside the driver of a nearby net of the tree, one for every eight groups,
# and a buffer at the centre of each group of up to eight flops.
set scan_enable_nets {}
foreach net [scan_copies [[$block findBTerm scan_en] getNet]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      lappend scan_enable_nets $net
      break
    }
  }
}
if {[llength $scan_enable_nets] == 0} {
  utl::error FLW 944 "eco: no net of the scan enable's tree drives a scan enable pin"
}
set groups [clusters $::eco_scan_enable_pins]
set everything [mean_place $::eco_scan_enable_pins]
set ranked {}
foreach net $scan_enable_nets {
  lappend ranked [list [distance [net_place $net] $everything] $net]
}
set ranked [lsort -integer -index 0 $ranked]
set scan_buffer_count 0
set tap_count 0
for {set first 0} {$first < [llength $groups]} {incr first $fanout_limit} {
  set source [lindex $ranked $tap_count 1]
  incr tap_count
  set tap [new_instance sg13g2_buf_4 "${prefix}_scan_enable_tap_$tap_count" [net_place $source]]
  [$tap findITerm A] connect $source
  touch $source
  set tap_net [new_net "${prefix}_scan_enable_tap_net_$tap_count"]
  [$tap findITerm X] connect $tap_net
  touch $tap_net
  foreach group [lrange $groups $first [expr {$first + $fanout_limit - 1}]] {
    incr scan_buffer_count
    set buffer [new_instance sg13g2_buf_2 "${prefix}_scan_enable_$scan_buffer_count" [mean_place $group]]
    [$buffer findITerm A] connect $tap_net
    set out [new_net "${prefix}_scan_enable_net_$scan_buffer_count"]
    [$buffer findITerm X] connect $out
    touch $out
    foreach pin $group {
      $pin connect $out
    }
  }
}
puts "eco: $tap_count scan enable taps and $scan_buffer_count scan enable buffers added"
