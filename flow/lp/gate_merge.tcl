# Synthesis splits the registers of one enable over gates of six at most, for a gate to drive without
# a buffer. The tree builder puts a buffer behind every gate all the same, so each split costs a gate
# and a sink of the main tree. The gates of one enable and clock, taken in the order of their names,
# become one gate for up to GATE_MERGE_LIMIT registers, and placement then draws each group's registers
# together. The tree builder gives each gate a tree of its own.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [[$inst findITerm GATE] getNet]
  set clock [[$inst findITerm CLK] getNet]
  dict lappend groups "[$enable getName] [$clock getName]" $inst
}

proc registers_of {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set limit $::env(GATE_MERGE_LIMIT)
set before 0
set after 0
dict for {key gates} $groups {
  incr before [llength $gates]
  set names [lsort [lmap gate $gates {$gate getName}]]
  set kept "NULL"
  foreach name $names {
    set gate [$block findInst $name]
    set count [llength [registers_of $gate]]
    if {$kept eq "NULL" || $total + $count > $limit} {
      set kept $gate
      set total $count
      incr after
      continue
    }
    set clock_net [[$kept findITerm GCLK] getNet]
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [registers_of $gate] {
      $iterm disconnect
      $iterm connect $clock_net
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr total $count
  }
}
puts "clock gates: $before gates merged into $after, of up to $limit registers each"
