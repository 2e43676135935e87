# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the tiles, whose
# clock pins carry the tile's own insertion, and clock them far ahead of the
# bank registers. Their pins leave clk_core for the build and join the
# register tree afterwards.
set ::top_ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ::top_ram_clock_pins $iterm
  $iterm disconnect
}
utl::info FLW 990 "Detached [llength $::top_ram_clock_pins] SRAM clock pins for the tree build."

# CLOCK WIRES
# The platform estimates clock wires at the average of all layers, while the
# trunk runs on M5.
set_wire_rc -clock -layer M5
