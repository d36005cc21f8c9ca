# SPARE CELLS
# Release 1.1's groups and grid, for a later fix in the metal layers alone: each spare's inputs share a
# tie-low cell of its own and its outputs stay open. The cells placed so far are locked, so the spares
# take free sites and move nothing. The logic cells and ties are held from repair and removal, the flop
# is left free as in release 1.1.
set block [ord::get_db_block]
set spare_mix {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1}
set spare_columns 20
set spare_rows 3

set status [dict create]
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set core [$block getCoreArea]
set spare_count 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $spare_columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * ([$core yMax] - [$core yMin]) / $spare_rows)}]
    set index 0
    foreach master $spare_mix {
      set name "spare_${row}_${column}_[incr index]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie]
      foreach cell [list $inst $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set low [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L_LO] connect $low
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      if {![string match sg13g2_sdf* $master]} {
        $inst setDoNotTouch 1
      }
      $tie setDoNotTouch 1
      incr spare_count
    }
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose
puts "spares: $spare_count spare cells in [expr {$spare_rows * $spare_columns}] groups"
