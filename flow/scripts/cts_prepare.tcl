# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is a third of the
# platform's clock wire estimate, so the builder is given M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the SRAMs well ahead of the registers around them. Their pins leave the
# clock net here and are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 921 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree."
