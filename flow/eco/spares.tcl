# SPARE CELLS
# Groups on a grid over the core, for a later fix in the metal layers alone. Each spare's inputs share
# a tie-low cell of its own and its outputs stay open. The logic cells are held from repair and removal; the
# flop is left free, since a held flop stops the clock tree builder.
set spare_mix {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_sdfrbpq_1}
set spare_columns $::env(ECO_SPARE_COLUMNS)
set spare_rows $::env(ECO_SPARE_ROWS)
set core [$block getCoreArea]
set spare_count 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $spare_columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * ([$core yMax] - [$core yMin]) / $spare_rows}]
    set at [list [expr {round($x)}] [expr {round($y)}]]
    set group "${prefix}_spare_${row}_${column}"
    set index 0
    foreach master $spare_mix {
      set name "${group}_[incr index]"
      set inst [new_instance $master $name $at]
      set tie [new_instance sg13g2_tielo "${name}_tie" $at]
      set low [new_net "${name}_low"]
      [$tie findITerm L_LO] connect $low
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        $iterm connect $low
      }
      if {![string match sg13g2_sdf* $master]} {
        $inst setDoNotTouch 1
      }
      $tie setDoNotTouch 1
      incr spare_count
    }
  }
}
puts "eco: $spare_count spare cells in [expr {$spare_rows * $spare_columns}] groups"
