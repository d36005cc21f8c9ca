set block [ord::get_db_block]
set db [ord::get_db]

# The registers held through the floorplan's sweep of unread logic are free again
unset_dont_touch [all_registers]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan swap: the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_lone_tie {net} {
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"
      && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# SCAN FLOPS
# Each plain flop is rebuilt as its scan twin under the same name, with the same pins joined.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set joins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend joins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $joins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# TIES
# The tie cells of the held registers stayed shared; every load gets its own again
repair_tie_fanout

# CLOCK GATE TEST ENABLES
# A gate whose SCE synthesis tied off is opened by test_mode, so that capture clocks every register.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $test_mode} {
    continue
  }
  if {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      utl::error FLW 902 "scan swap: clock gate [$inst getName] has SCE on [$net getName], which is not tied"
    }
    $sce disconnect
    drop_lone_tie $net
  }
  $sce connect $test_mode
  incr opened
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 903 "scan swap: $left plain flops remain"
}
puts "scan swap: $swapped flops to scan flops, $opened clock gates on test_mode"
