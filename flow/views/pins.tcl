# PIN LIST
# Each signal port of the routed DEF with its edge, layer and centre, in microns from the die origin
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set edge_order {north 0 east 1 south 2 west 3}
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]
    if {[llength $boxes] != 1} { error "[$term getName] has [llength $boxes] pin shapes" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] == [$die yMax]} {
        set side north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set along $y
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set along $y
    } else {
        error "[$term getName] does not touch the die edge"
    }
    lappend rows [list [dict get $edge_order $side] $along [$term getName] [string tolower [$term getIoType]] \
        $side [[$box getTechLayer] getName] [expr {$x / $units}] [expr {$y / $units}]]
}

set stream [open $::env(VIEWS_PINS) w]
puts $stream "port,direction,side,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    lassign $row order along name direction side layer x y
    puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $x $y]
}
close $stream
puts "pins: [llength $rows] signal ports"
