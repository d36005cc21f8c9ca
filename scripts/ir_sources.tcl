# Static IR drop of the routed block under three models of how the SoC feeds its TopMetal1 pins

# DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(IR_DB)]} {
    read_db $::env(IR_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_def $::env(IR_DEF)
}

# CORNER
# The corner of the flow's own estimate, with its SPEF, so that the power is the same
set corner $::env(IR_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    set view [glob $kit/sg13g2_sram/lib/${macro}_[lindex [split $corner _] 0]_*.lib]
    read_liberty $view
}
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

set power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "ir sources: corner %s, total power %.1f mW" $corner [expr {$power * 1e3}]]

# FEEDS
# The solver takes a net's block pins as its sources whenever there are any, whatever -source_type
# says. "pins" keeps them, as the sign-off command does: every TopMetal1 strap is held at the supply
# over its whole length. "ends" keeps only the pin boxes at the north and south edges. "crossings"
# feeds each strap over 3.2 um every IR_PITCH um, as where TopMetal2 straps of the SoC cross it.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set feed $::env(IR_FEED)
set block [ord::get_db_block]
set height [[$block getDieArea] dy]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        if {$feed eq "pins"} { continue }
        set ends {}
        set straps {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set whole [expr {[$box yMin] == 0 && [$box yMax] == $height}]
                if {$whole} { lappend straps [list [$box getTechLayer] [$box xMin] [$box xMax]] }
                if {!$whole} { lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
        if {$feed eq "crossings"} {
            set units [$block getDbUnitsPerMicron]
            set pitch [expr {round($::env(IR_PITCH) * $units)}]
            set half [expr {round(1.6 * $units)}]
            foreach strap $straps {
                lassign $strap layer left right
                for {set y [expr {$pitch / 2}]} {$y < $height} {incr y $pitch} {
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin $layer $left [expr {$y - $half}] $right [expr {$y + $half}]
                    $pin setPlacementStatus FIRM
                }
            }
        }
        if {$feed eq "ends"} {
            foreach end $ends {
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin {*}$end
                $pin setPlacementStatus FIRM
            }
        }
    }
}
set source_type FULL
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type $source_type -voltage_file $::env(IR_OUT)/${net}_$feed.csv
    set worst 0.0
    set handle [open $::env(IR_OUT)/${net}_$feed.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $handle
    puts [format "ir sources: feed %s, %s worst drop %.2f mV (%.3f%%)" $feed $net [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / $::env(IR_VOLTS)}]]
}
puts "ir sources: done"
