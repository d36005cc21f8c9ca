set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Walks back through clock gates, buffers and inverters to the clock port; returns {port inverted}
proc clock_root {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list $port $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return {}
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc new_cell {block db master name x y} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc drop_tie {net} {
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
      && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon over x bins of a width that balances vertical and horizontal hops
proc snake_order {flops x0 width height} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set bin [expr {max(5000.0, sqrt(3.0 * $width * $height / $count))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(($x - $x0) / $bin)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# FLOPS AND DOMAINS
set flops {}
set domain_size [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {$root eq ""} {
    utl::error FLW 911 "scan stitch: no clock port found behind [$inst getName]"
  }
  set domain [join $root :]
  dict incr domain_size $domain
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y $domain]
}
set main_domain ""
dict for {domain size} $domain_size {
  if {$main_domain eq "" || $size > [dict get $domain_size $main_domain]} {
    set main_domain $domain
  }
}
dict for {domain size} $domain_size {
  if {[lindex [split $domain :] 1]} {
    utl::error FLW 912 "scan stitch: $size flops on the falling edge of [lindex [split $domain :] 0] have no chain rule"
  }
}

# SYNCHRONIZER FIRST STAGES
# A register whose D comes straight from a register of another domain, or that is named stage1,
# never ends a chain.
set domain_of [dict create]
foreach flop $flops {
  dict set domain_of [lindex $flop 0] [lindex $flop 3]
}
set first_stages [dict create]
foreach flop $flops {
  lassign $flop inst x y domain
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
      dict set first_stages $inst 1
    }
    break
  }
  if {[regexp {[./]stage1(\\\[|\$|$)} [$inst getName]]} {
    dict set first_stages $inst 1
  }
}

# BANDS
# Equal counts of registers in horizontal bands, south to north; chain c runs west to east in band c
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_width [expr {[$core xMax] - $core_x0}]
set by_height [lsort -real -index 2 $flops]
set total [llength $by_height]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $total / $chain_count}]
  set last [expr {($c + 1) * $total / $chain_count - 1}]
  set band [lrange $by_height $first $last]
  set height [expr {max(1.0, [lindex $band end 2] - [lindex $band 0 2])}]
  set minor {}
  set main {}
  foreach flop $band {
    if {[lindex $flop 3] eq $main_domain} {
      lappend main $flop
    } else {
      lappend minor $flop
    }
  }
  set ordered {}
  foreach domain [lsort [dict keys $domain_size]] {
    if {$domain eq $main_domain} {
      continue
    }
    set members {}
    foreach flop $minor {
      if {[lindex $flop 3] eq $domain} {
        lappend members $flop
      }
    }
    lappend ordered {*}[snake_order $members $core_x0 $core_width $height]
  }
  lappend ordered {*}[snake_order $main $core_x0 $core_width $height]
  set end [expr {[llength $ordered] - 1}]
  if {[dict exists $first_stages [lindex $ordered $end 0]]} {
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stages [lindex $ordered $i 0]]
          && [lindex $ordered $i 3] eq [lindex $ordered $end 3]} {
        set last_flop [lindex $ordered $i]
        set ordered [lreplace $ordered $i $i]
        lappend ordered $last_flop
        break
      }
    }
  }
  lappend chains $ordered
}

# STITCH
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-5s %6s %8s %10s %-s" chain flops lockups hops_um "first .. last"]
set lockups 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set out_port [$block findBTerm "scan_out\[$c\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 913 "scan stitch: the netlist lacks scan_in\[$c\] or scan_out\[$c\]"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $in_port connect $in_net
  }
  lassign [lrange [lindex $chain 0] 1 2] x y
  set buffer [new_cell $block $db sg13g2_buf_2 scan_in_${c}_buffer [expr {$core_x0 + 2 * $dbu}] $y]
  [$buffer findITerm A] connect $in_net
  set previous [output_net $block $buffer X scan_in_${c}_chain]
  set previous_domain [lindex $chain 0 3]
  set previous_inst ""
  set chain_lockups 0
  set hops 0.0
  set px $x
  set py $y
  set i 0
  foreach flop $chain {
    lassign $flop inst x y domain
    if {$domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low, so the capture clock can be later by half a period
      set latch [new_cell $block $db sg13g2_dllrq_1 scan_lockup_${c}_${chain_lockups} $px $py]
      set tie [new_cell $block $db sg13g2_tiehi scan_lockup_${c}_${chain_lockups}_tie $px $py]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $block $tie L_HI scan_lockup_${c}_${chain_lockups}_high]
      set previous [output_net $block $latch Q scan_lockup_${c}_${chain_lockups}_q]
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      utl::error FLW 914 "scan stitch: [$inst getName] is stitched already"
    }
    $scan_data connect $previous
    set previous [output_net $block $inst Q scan_${c}_${i}_q]
    set hops [expr {$hops + abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
    set previous_domain $domain
    set previous_inst $inst
    incr i
  }
  set buffer [new_cell $block $db sg13g2_buf_2 scan_out_${c}_buffer $px $py]
  [$buffer findITerm A] connect $previous
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    drop_tie $tied
  }
  $out_port connect [output_net $block $buffer X scan_out_${c}_port]
  incr lockups $chain_lockups
  puts $report [format "%-5d %6d %8d %10.0f %s .. %s" $c [llength $chain] $chain_lockups \
    [expr {$hops / $dbu}] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
close $report
puts "scan stitch: [llength $flops] flops in $chain_count chains, $lockups lockup latches, domains $domain_size"
