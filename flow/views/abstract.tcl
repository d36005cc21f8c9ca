# LEF ABSTRACT AND NETLISTS
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer TopMetal1]

# The TopMetal1 straps are the supply pins. Their wires and vias leave this session's copy of the database
# before the abstract is written, since any shape there would close the layer over the pins.
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {$top_metal in [lmap shape [$box getViaBoxes] { $shape getTechLayer }]} { odb::dbSBox_destroy $box }
            } elseif {[$box getTechLayer] eq $top_metal} {
                lappend straps [list [$box xMin] [$box xMax]]
                odb::dbSBox_destroy $box
            }
        }
    }
}
if {![llength $straps]} { error "no TopMetal1 straps on VDD or VSS" }

set lef $::env(VIEWS_LEF)
write_abstract_lef {*}$::env(VIEWS_ABSTRACT_ARGS) $lef.raw

# TOPMETAL1 GAPS
# Blocked between the straps, one spacing away from each, so that only TopMetal2 crosses the block
set units [$block getDbUnitsPerMicron]
set spacing [$top_metal getSpacing]
set die [$block getDieArea]
set gaps {}
set left [$die xMin]
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap low high
    if {$low - $spacing > $left} { lappend gaps [list $left [expr {$low - $spacing}]] }
    set left [expr {max($left, $high + $spacing)}]
}
if {$left < [$die xMax]} { lappend gaps [list $left [$die xMax]] }

set lines {}
set stream [open $lef.raw]
set in_obs 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+TopMetal1\s*;} $line] && $in_obs} { error "the abstract blocks TopMetal1 after all" }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        lappend lines "    LAYER TopMetal1 ;"
        foreach gap $gaps {
            lassign $gap low high
            lappend lines [format "     RECT  %g %g %g %g ;" [expr {double($low) / $units}] [expr {double([$die yMin]) / $units}] \
                [expr {double($high) / $units}] [expr {double([$die yMax]) / $units}]]
        }
        set in_obs 0
    }
    lappend lines $line
}
close $stream
set stream [open $lef w]
puts $stream [join $lines \n]
close $stream
puts "abstract: [llength $straps] TopMetal1 straps, [llength $gaps] gaps blocked"

# NETLISTS
# Cells without a signal output (fill and antenna diodes here) are physical only
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set outputs [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ni {OUTPUT INOUT}} continue
        set term
    }]
    if {![llength $outputs]} { lappend physical [$master getName] }
}
puts "physical only: $physical"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
