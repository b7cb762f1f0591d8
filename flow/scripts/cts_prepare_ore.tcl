# CLOCK WIRES AND SRAM CLOCK PINS
source [file join [file dirname [info script]] cts_prepare.tcl]

# PARTITION CLOCK
# Against the partition's view, whose clock tree path is 0.42 ns at most,
# the builder put 252 delay buffers (6.3 ns) ahead of the whole register tree.
# The clock gate in front of the partition therefore leaves the tree too and
# is joined to the clock's root after it, so the partition's registers get
# the earliest clock that the top can give, which its own tree then delays.
set ::partition_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ne "clk_core"} continue
    set driver NULL
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
      utl::error FLW 925 "[$inst getName]/clk_core is not driven by a clock gate."
    }
    set gate_clock [$driver findITerm CLK]
    lappend ::partition_clock_gates [list [$driver getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
utl::info FLW 926 "[llength $::partition_clock_gates] partition clock gates taken off the tree."

# CELLS OVER MACROS, KEEP-OUTS AND THE STRIP
source [file join [file dirname [info script]] evict_cells.tcl]
source [file join [file dirname [info script]] strip_group.tcl]
