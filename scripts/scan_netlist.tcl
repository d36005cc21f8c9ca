# INPUTS
foreach name {SCAN_DEF SCAN_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "scan netlist: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(SCAN_DEF)]} {
  puts "scan netlist: FAIL, cannot read $::env(SCAN_DEF)"
  exit 1
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
if {[info exists ::env(SCAN_MACROS)]} {
  set macros $::env(SCAN_MACROS)
}
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# NETLIST
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    puts "scan netlist: FAIL, the design has no port $port"
    exit 1
  }
}

# The clock tree names some buffers after the nets they drive, which the simulator refuses
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "scan netlist: $renamed instances renamed"

write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: [llength [$block getInsts]] instances written"
