# The tree builder would balance the SRAM clock pins with the registers. They are taken off the
# clock before the tree is built and hung on an earlier branch of it afterwards (sram_clock_attach.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
}
puts "sram clock: [llength $::sram_clock_pins] SRAM clock pins taken off the clock before the tree"
