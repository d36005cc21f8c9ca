set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)
set prefix $::env(ECO_PREFIX)
set fanout_limit 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nets that carry the same signal as a net through buffers, with the net itself; with delays set,
# through hold delay cells too
proc buffered_copies {net {delays 0}} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && !($delays && [string match sg13g2_dlygate* $master])} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [lsearch -exact $found $out] < 0} {
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}

# The nets that carry a net's value through buffers, delay cells and inverter pairs
proc scan_copies {net} {
  set found [list $net]
  set seen [dict create "$net 0" 1]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set next [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        set next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } else {
        continue
      }
      if {[lindex $next 0] eq "NULL" || [dict exists $seen $next]} {
        continue
      }
      dict set seen $next 1
      lappend queue $next
      if {![lindex $next 1]} {
        lappend found [lindex $next 0]
      }
    }
  }
  return $found
}

proc nearest_net {nets place {room 0}} {
  global fanout_limit
  set best "NULL"
  set best_distance 0
  foreach net $nets {
    if {$room && [load_count $net] >= $fanout_limit} {
      continue
    }
    set at [net_place $net]
    if {$at eq ""} {
      continue
    }
    set d [distance $at $place]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# The database keeps the netlist's escaped names, with a backslash before each bracket that is part of
# a name, and new names follow it so that the DEF and the parasitics name them alike
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

proc new_instance {master name place} {
  global block db
  set name [escaped $name]
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 931 "eco: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 932 "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set name [escaped $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 933 "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  return $iterm
}

# START POINTS
set all_start [dict create]
foreach inst [$block getInsts] {
  dict set all_start [$inst getName] 1
}
set core [$block getCoreArea]
set fallback {}
set touched [dict create]

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# A unit is the instance path up to the unit's own name, such as u_out or g_stage[3].u_stage
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_stage\[\d+\]\.u_stage|u_[a-z_]+)} $name unit]} {
    return $unit
  }
  return top
}

proc start_instance {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 934 "eco: the layout has no instance $name"
  }
  return $inst
}

# Registers of the layout carry the synthesis suffix; the plan names them by base
set register_by_base [dict create]
dict for {base name} [dict get $plan start_register_names] {
  dict set register_by_base $base [start_instance $name]
}

# PLACES OF NEW CELLS
# Each new cell starts at the mean place of the layout's cells that it shares nets with, directly or
# through other new cells, so the legalizer finds it a site beside its logic
set links [dict create]
proc link {a b} {
  global links
  dict lappend links $a $b
  dict lappend links $b $a
}
proc reference_key {ref} {
  switch [dict get $ref kind] {
    start {return "start:[dict get $ref name]"}
    port {return "port:[dict get $ref name]"}
    new {return "new:[dict get $ref name]"}
    const {return ""}
  }
}

set new_cells {}
foreach cell [dict get $plan cells] {
  set name [dict get $cell name]
  lappend new_cells $name
  dict for {pin ref} [dict get $cell pins] {
    if {[llength $ref] == 1} {
      link "cell:$name" "new:$ref"
    } else {
      set key [reference_key $ref]
      if {$key ne ""} {
        link "cell:$name" $key
      }
    }
  }
}
foreach register [dict get $plan registers] {
  set name "cell:[dict get $register name]"
  dict for {pin ref} [dict get $register pins] {
    if {$ref eq "null"} {
      continue
    }
    set key [reference_key $ref]
    if {$key ne ""} {
      link $name $key
    }
  }
  if {[dict get $register q] ne "null"} {
    link $name "new:[dict get $register q]"
  }
}
foreach pin [dict get $plan patch_pins] {
  set key [reference_key [dict get $pin net]]
  if {$key eq ""} {
    continue
  }
  switch [dict get $pin kind] {
    register {
      if {[dict exists $register_by_base [dict get $pin name]]} {
        link "fixed:[[dict get $register_by_base [dict get $pin name]] getName]" $key
      }
    }
    macro {link "fixed:[dict get $pin name]" $key}
  }
}
foreach entry [dict get $plan gate_enables] {
  set key [reference_key [dict get $entry enable]]
  if {$key ne ""} {
    link "fixed:[dict get $entry gate]" $key
  }
}
foreach entry [dict get $plan new_gates] {
  set key [reference_key [dict get $entry enable]]
  if {$key ne ""} {
    link "cell:[dict get $entry name]" $key
  }
}
foreach action [dict get $plan clock_actions] {
  set gate [dict get $action gate]
  if {$gate ne "null" && [string match "${prefix}_*" $gate]} {
    set base [dict get $action register]
    if {[dict exists $register_by_base $base]} {
      link "cell:$gate" "fixed:[[dict get $register_by_base $base] getName]"
    } else {
      foreach register [dict get $plan registers] {
        if {[dict get $register base] eq $base} {
          link "cell:$gate" "cell:[dict get $register name]"
        }
      }
    }
  }
}

# Known places: the layout's instances and the drivers of the layout's nets
set place [dict create]
dict for {key others} $links {
  if {[string match fixed:* $key]} {
    dict set place $key [centre [start_instance [string range $key 6 end]]]
  } elseif {[string match start:* $key]} {
    set net [$block findNet [escaped [string range $key 6 end]]]
    if {$net eq "NULL"} {
      utl::error FLW 935 "eco: the layout has no net [string range $key 6 end]"
    }
    set at [net_place $net]
    if {$at ne ""} {
      dict set place $key $at
    }
  } elseif {[string match port:* $key]} {
    set bterm [$block findBTerm [string range $key 5 end]]
    if {$bterm eq "NULL"} {
      utl::error FLW 936 "eco: the layout has no port [string range $key 5 end]"
    }
    set at [net_place [$bterm getNet]]
    if {$at ne ""} {
      dict set place $key $at
    }
  }
}
# New registers start at the centre of their unit's registers in the layout, and the copied logic
# settles between them and the signals it reads
set unit_sum [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  lassign [centre $inst] x y
  if {[dict exists $unit_sum $unit]} {
    lassign [dict get $unit_sum $unit] sx sy n
    dict set unit_sum $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  } else {
    dict set unit_sum $unit [list $x $y 1]
  }
}
foreach register [dict get $plan registers] {
  set unit [unit_of [dict get $register name]]
  if {[dict exists $unit_sum $unit]} {
    lassign [dict get $unit_sum $unit] sx sy n
    dict set place "cell:[dict get $register name]" [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
  }
}
set fixed_keys [dict keys $place]
for {set round 0} {$round < 40} {incr round} {
  set next $place
  dict for {key others} $links {
    if {[lsearch -exact $fixed_keys $key] >= 0} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set n 0
    foreach other $others {
      if {[dict exists $place $other]} {
        lassign [dict get $place $other] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n} {
      dict set next $key [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
    }
  }
  set place $next
}
proc place_of {key} {
  global place core
  if {[dict exists $place $key]} {
    return [dict get $place $key]
  }
  return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

# NETS
# A net of the layout is taken at its buffered copy nearest to the new load; constants get a tie cell each
set tie_count 0
proc resolve {ref at} {
  global block tie_count prefix
  if {[llength $ref] == 1} {
    return [new_net $ref]
  }
  switch [dict get $ref kind] {
    new {
      return [new_net [dict get $ref name]]
    }
    start {
      set net [$block findNet [escaped [dict get $ref name]]]
      if {$net eq "NULL"} {
        utl::error FLW 943 "eco: the layout has no net [dict get $ref name]"
      }
      return [nearest_net [buffered_copies $net] $at]
    }
    port {
      set net [[$block findBTerm [dict get $ref name]] getNet]
      return [nearest_net [buffered_copies $net] $at]
    }
    const {
      incr tie_count
      set master [expr {[dict get $ref value] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[dict get $ref value] ? "L_HI" : "L_LO"}]
      set tie [new_instance $master "${prefix}_tie_$tie_count" $at]
      set net [new_net "${prefix}_tie_${tie_count}_net"]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
}

# COPIED LOGIC
foreach cell [dict get $plan cells] {
  set name [dict get $cell name]
  set at [place_of "cell:$name"]
  set inst [new_instance [dict get $cell master] $name $at]
  dict for {pin ref} [dict get $cell pins] {
    set net [resolve $ref $at]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# NEW REGISTERS
set ::eco_scan_enable_pins {}
set new_registers [dict create]
foreach register [dict get $plan registers] {
  set name [dict get $register name]
  set at [place_of "cell:$name"]
  set inst [new_instance [dict get $register master] $name $at]
  dict set new_registers [dict get $register base] $inst
  dict for {pin ref} [dict get $register pins] {
    if {$ref eq "null"} {
      continue
    }
    set net [resolve $ref $at]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {[dict get $register q] ne "null"} {
    set net [new_net [dict get $register q]]
    [$inst findITerm Q] connect $net
    touch $net
  }
  lappend ::eco_scan_enable_pins [$inst findITerm SCE]
}

# CHANGED PINS OF THE LAYOUT'S CELLS
foreach pin [dict get $plan patch_pins] {
  switch [dict get $pin kind] {
    register {
      set base [dict get $pin name]
      if {[dict exists $new_registers $base]} {
        continue
      }
      set inst [dict get $register_by_base $base]
    }
    macro {
      set inst [start_instance [dict get $pin name]]
    }
    default {
      utl::error FLW 937 "eco: a changed output port ([dict get $pin name]) is not handled"
    }
  }
  set old [[$inst findITerm [dict get $pin pin]] getNet]
  if {$old ne "NULL"} {
    touch $old
  }
  set net [resolve [dict get $pin net] [centre $inst]]
  reconnect $inst [dict get $pin pin] $net
  touch $net
}

# CLOCK GATES
# A rewired enable keeps the gate and its tree. A new gate takes its test enable from the nearest gate
# of the layout.
set layout_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [dict exists $all_start [$inst getName]]} {
    lappend layout_gates $inst
  }
}
foreach entry [dict get $plan gate_enables] {
  set gate [start_instance [dict get $entry gate]]
  set old [[$gate findITerm GATE] getNet]
  touch $old
  set net [resolve [dict get $entry enable] [centre $gate]]
  reconnect $gate GATE $net
  touch $net
}

set gate_insts [dict create]
foreach entry [dict get $plan new_gates] {
  set name [dict get $entry name]
  set at [place_of "cell:$name"]
  set gate [new_instance sg13g2_slgcp_1 $name $at]
  dict set gate_insts $name $gate
  set net [resolve [dict get $entry enable] $at]
  [$gate findITerm GATE] connect $net
  touch $net
  set neighbour "NULL"
  set best 0
  foreach other $layout_gates {
    set d [distance [centre $other] $at]
    if {$neighbour eq "NULL" || $d < $best} {
      set neighbour $other
      set best $d
    }
  }
  set net [[$neighbour findITerm SCE] getNet]
  [$gate findITerm SCE] connect $net
  touch $net
  set out [new_net "${name}_gclk"]
  [$gate findITerm GCLK] connect $out
  touch $out
}

# Registers that change clock, grouped by their gate; they are hung on the clock once placed
set by_gate [dict create]
foreach action [dict get $plan clock_actions] {
  set base [dict get $action register]
  if {[dict exists $new_registers $base]} {
    set inst [dict get $new_registers $base]
  } else {
    set inst [dict get $register_by_base $base]
    set old [[$inst findITerm CLK] getNet]
    if {$old ne "NULL"} {
      touch $old
      [$inst findITerm CLK] disconnect
    }
  }
  dict lappend by_gate [dict get $action gate] [$inst findITerm CLK]
}
set ::eco_new_gates $gate_insts
set ::eco_clock_sinks $by_gate

# SCAN
# New flops join the chain of the nearest flop of the main clock, right after it, in a path that
# visits them nearest first
set scan_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $all_start [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    continue
  }
  set next {}
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    continue
  }
  set root [[$inst findITerm CLK] getNet]
  lappend scan_flops [list $inst [lindex $next 0]]
}
if {[dict size $new_registers]} {
  set news [dict values $new_registers]
  set sx 0
  set sy 0
  foreach inst $news {
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
  }
  set mean [list [expr {$sx / [llength $news]}] [expr {$sy / [llength $news]}]]
  set anchor {}
  set best 0
  foreach item $scan_flops {
    lassign $item inst next
    if {![string match u_out.* [$inst getName]] || ![string match u_out.* [[$next getInst] getName]]} {
      continue
    }
    set d [distance [centre $inst] $mean]
    if {$anchor eq "" || $d < $best} {
      set anchor $item
      set best $d
    }
  }
  if {$anchor eq ""} {
    utl::error FLW 939 "eco: no chain link between two output flops to join"
  }
  lassign $anchor previous next_scan
  set order {}
  set at [centre $previous]
  set left $news
  while {[llength $left]} {
    set pick 0
    set best -1
    for {set i 0} {$i < [llength $left]} {incr i} {
      set d [distance [centre [lindex $left $i]] $at]
      if {$best < 0 || $d < $best} {
        set pick $i
        set best $d
      }
    }
    set inst [lindex $left $pick]
    lappend order $inst
    set at [centre $inst]
    set left [lreplace $left $pick $pick]
  }
  set from [[$previous findITerm Q] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $from
    touch $from
    set from [[$inst findITerm Q] getNet]
    if {$from eq "NULL"} {
      set from [new_net "[$inst getName]_scan"]
      [$inst findITerm Q] connect $from
    }
  }
  $next_scan disconnect
  $next_scan connect $from
  touch $from
  puts "eco: [llength $order] new flops joined the chain after [$previous getName], before [[$next_scan getInst] getName]"
}

# DEAD LOGIC
# Cells of the start layout whose outputs no longer reach a load go, repeatedly; registers, macros
# and physical cells stay
set removed {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $all_start [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_sdf* $name] || [string match sg13g2_dfr* $name] || [string match sg13g2_fill* $name]
        || [string match sg13g2_antenna* $name] || [string match sg13g2_dll* $name] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [load_count $net]
      }
    }
    if {$outputs == 0 || $loads > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
      }
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set again 1
  }
}
puts "eco: [llength $removed] dead cells removed"

# Nets that lost every pin
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

set ::eco_removed $removed
set ::eco_touched [dict values $touched]
set ::eco_start_names $all_start
