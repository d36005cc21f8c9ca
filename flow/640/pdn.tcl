# SUPPLY NETS
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps run over the whole block, SRAMs included, and are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The rails join TopMetal1 straps directly. Metal5 straps over the logic would need vias along the
# whole rail beneath them, which close Metal2 to Metal4 to every upright wire there, so Metal5 carries
# supply only over the SRAMs.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 3.2 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Supply pins run upright on Metal4. At a pitch of 50 um from an offset of 15 um, a VDD strap crosses
# the short VDD! pins along the signal edge in both orientations (R0 low, MX high).
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -macro -cells $srams -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 2.0 -pitch 50.0 -offset 15.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
