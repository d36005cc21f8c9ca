set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNIT OF EACH CELL
# Registers and SRAMs carry their unit in their names. Other logic takes the unit of the nearest
# register that it feeds, else that of the nearest one feeding it. Clocks, resets and other nets
# of wide fanout pass no unit on.
set wide_fanout 64
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {column box pattern} $unit_columns {
    if {[regexp $pattern $name]} {
      dict set owner $inst $column
      lappend queue $inst
      break
    }
  }
}
set named [llength $queue]
foreach direction {back forward} {
  set seen [dict create]
  set next 0
  while {$next < [llength $queue]} {
    set inst [lindex $queue $next]
    incr next
    set column [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen $net]} {
        continue
      }
      set outward [$iterm isOutputSignal]
      if {($direction eq "back" && $outward) || ($direction eq "forward" && !$outward)} {
        continue
      }
      dict set seen $net 1
      if {[$net getITermCount] > $wide_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] == $outward} {
          continue
        }
        set neighbour [$other getInst]
        if {![dict exists $owner $neighbour] && [[$neighbour getMaster] getType] eq "CORE"} {
          dict set owner $neighbour $column
          lappend queue $neighbour
        }
      }
    }
  }
}

# GUIDE REGIONS
# Each column holds its units' cells during global placement only. The boxes stop short of the core
# edge and of each other, so cells of no unit (port buffers, reset synchronizers) have rows.
set core [$block getCoreArea]
set margin [expr {round($region_channel * $dbu)}]
set half [expr {round($region_channel * $dbu / 2)}]
set groups [dict create]
foreach {column box pattern} $unit_columns {
  lassign $box x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set x0 [expr {$x0 == [$core xMin] ? $x0 + $margin : $x0 + $half}]
  set x1 [expr {$x1 == [$core xMax] ? $x1 - $margin : $x1 - $half}]
  set y0 [expr {round($y0 * $dbu) + $margin}]
  set y1 [expr {round($y1 * $dbu) - $margin}]
  set region [odb::dbRegion_create $block $column]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  dict set groups $column [odb::dbGroup_create $region $column]
}
set counts [dict create]
dict for {inst column} $owner {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [dict get $groups $column] addInst $inst
    dict incr counts $column
  }
}
puts "unit regions: $named cells named, [dict size $owner] owned: $counts"
