# CELLS IN THE STRIP
# The strip holds the clamp enable's and object-done registers, so the tree
# puts their leaf buffer and loads there, and repair may put buffers there.
# Before each legalization every cell in the strip joins its group, whose
# rows hold only the strip's own cells (DPL-0036 otherwise).
proc ::ore_join_strip {} {
  set block [ord::get_db_block]
  set strip [$block findGroup aon_strip]
  set strip_box [lindex [[$strip getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$strip_box xMin] && [$box yMax] > [$strip_box yMin] && [$box yMin] < [$strip_box yMax]} {
      $strip addInst $inst
      incr joined
    }
  }
  utl::info FLW 944 "$joined cells in the strip joined its group."
}

if {[info commands ::ore_strip_detailed_placement] eq ""} {
  rename ::detailed_placement ::ore_strip_detailed_placement
  proc ::detailed_placement {args} {
    ::ore_join_strip
    ::ore_strip_detailed_placement {*}$args
  }
}
