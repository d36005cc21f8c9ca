# CLOCK
# Once the new cells have legal places, their clock pins join the trees. A group of up to eight sinks
# gets a buffer of its own at its centre, beside the tree's leaf buffers on the net that feeds the
# nearest of them, so it sits as deep in the tree as the registers around it and no wire of the tree
# grows long. A new gate stands at the centre of its registers, drives such buffers like the tree
# builder's gated branches, and takes its own clock from a leaf net with room nearby.
# Registers that join a gate of the layout get a copy of it in the same way.
set leaf_reach 100000

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc mean_place {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Groups of up to eight within a reach of each other, each grown from the westmost sink left by its
# nearest neighbours
set group_reach 150000
proc clusters {sinks} {
  global fanout_limit group_reach
  set left [lsort -command {apply {{a b} {
    expr {[lindex [centre [$a getInst]] 0] - [lindex [centre [$b getInst]] 0]}
  }}} $sinks]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    set at [centre [$seed getInst]]
    set ranked {}
    foreach sink $left {
      lappend ranked [list [distance [centre [$sink getInst]] $at] $sink]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set group {}
    foreach item [lrange $ranked 0 [expr {$fanout_limit - 1}]] {
      if {[lindex $item 0] <= $group_reach} {
        lappend group [lindex $item 1]
      }
    }
    lappend groups $group
    set rest {}
    foreach sink $left {
      if {[lsearch -exact $group $sink] < 0} {
        lappend rest $sink
      }
    }
    set left $rest
  }
  return $groups
}

# Leaf buffers of a tree: {leaf net, its buffer's input net, the buffer's cell}
proc leaf_buffers {tree_nets} {
  set found {}
  foreach net $tree_nets {
    if {![is_leaf $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend found [list $net [[[$driver getInst] findITerm A] getNet] [[[$driver getInst] getMaster] getName]]
    }
  }
  return $found
}

set clock_buffer_count 0
proc new_clock_buffer {master input at sinks} {
  global clock_buffer_count prefix
  incr clock_buffer_count
  set buffer [new_instance $master "${prefix}_clkbuf_$clock_buffer_count" $at]
  [$buffer findITerm A] connect $input
  touch $input
  set out [new_net "${prefix}_clknet_$clock_buffer_count"]
  [$buffer findITerm X] connect $out
  touch $out
  foreach sink $sinks {
    $sink connect $out
  }
}

# Each group beside the nearest leaf buffer whose input net has room; a tree without leaf buffers
# takes its groups' buffers on its root net
proc hang_on_tree {tree_nets sinks} {
  global fanout_limit
  set leaves [leaf_buffers $tree_nets]
  foreach group [clusters $sinks] {
    set at [mean_place $group]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net upper master
      if {[load_count $upper] >= $fanout_limit} {
        continue
      }
      set d [distance [net_place $net] $at]
      if {$best eq "" || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    if {$best ne ""} {
      lassign $best net upper master
      new_clock_buffer $master $upper $at $group
    } elseif {[load_count [lindex $tree_nets 0]] < $fanout_limit} {
      new_clock_buffer sg13g2_buf_4 [lindex $tree_nets 0] $at $group
    } else {
      utl::error FLW 938 "eco: no clock net with room for [[[lindex $group 0] getInst] getName]"
    }
  }
}

# A single clock pin joins a leaf net with room nearby, else a buffer of its own
proc hang_pin {tree_nets pin} {
  global leaf_reach
  set at [centre [$pin getInst]]
  set leaves {}
  foreach net $tree_nets {
    if {[is_leaf $net]} {
      lappend leaves $net
    }
  }
  set net [nearest_net $leaves $at 1]
  if {$net ne "NULL" && [distance [net_place $net] $at] < $leaf_reach} {
    $pin connect $net
    touch $net
  } else {
    hang_on_tree $tree_nets [list $pin]
  }
}

# A gate of the layout whose tree lies far from the new registers gets a copy at their centre, on the
# same enable and test enable, rather than a long wire on its output
set clone_count 0
proc clone_gate {gate} {
  global clone_count prefix
  incr clone_count
  set copy [new_instance sg13g2_slgcp_1 "${prefix}_gate_copy_$clone_count" [centre $gate]]
  foreach pin {GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    [$copy findITerm $pin] connect $net
    touch $net
  }
  set out [new_net "${prefix}_gate_copy_${clone_count}_gclk"]
  [$copy findITerm GCLK] connect $out
  touch $out
  return $copy
}

set clock_tree [buffered_copies [[$block findBTerm clk] getNet]]
dict for {gate sinks} $::eco_clock_sinks {
  if {$gate eq "null"} {
    hang_on_tree $clock_tree $sinks
    continue
  }
  if {[dict exists $::eco_new_gates $gate]} {
    set inst [dict get $::eco_new_gates $gate]
  } else {
    set inst [clone_gate [start_instance $gate]]
  }
  lassign [mean_place $sinks] x y
  $inst setLocation $x $y
  set gclk [[$inst findITerm GCLK] getNet]
  foreach group [clusters $sinks] {
    new_clock_buffer sg13g2_buf_4 $gclk [mean_place $group] $group
  }
  hang_pin $clock_tree [$inst findITerm CLK]
}
puts "eco: $clock_buffer_count clock buffers and $clone_count gate copies added"
