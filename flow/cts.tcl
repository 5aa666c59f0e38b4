# Clock tree setup

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The builder gives macros a tree of their own, which clocked them well ahead
# of the registers. The pins are put back on a register leaf after the tree
# is built, in cts_repair.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "disconnected [llength $::sram_clock_pins] SRAM clock pins"
if {[llength $::sram_clock_pins] != 8} {
  error "expected 8 SRAM clock pins, found [llength $::sram_clock_pins]"
}
