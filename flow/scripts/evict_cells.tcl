# CELLS OVER MACROS AND KEEP-OUTS
# Repair after global route puts its repeaters along the routes, and some
# land over a macro (the partition, an SRAM) or a keep-out, where no row is
# and the detailed placer's reach ends (DPL-0036). Each is moved just
# outside, across the nearest edge, before the detailed placer legalizes it,
# and the placer may take a repeater as far as the post-tree legalization
# does, since a full channel between SRAMs left one with no site in the
# default reach.
# At the top, a cell moved into the always-on strip joins its group, whose
# rows hold only the strip's own cells.
proc ::ore_evict_cells {} {
  set block [ord::get_db_block]
  set strip [$block findGroup aon_strip]
  set strip_x [expr {$strip eq "NULL" ? -1 : [[lindex [[$strip getRegion] getBoundaries] 0] xMin]}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend keepouts [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]
          || [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set moves [list \
        [list [expr {[$box xMax] - [$keepout xMin]}] [expr {[$keepout xMin] - $width}] [$box yMin]] \
        [list [expr {[$keepout xMax] - [$box xMin]}] [$keepout xMax] [$box yMin]] \
        [list [expr {[$box yMax] - [$keepout yMin]}] [$box xMin] [expr {[$keepout yMin] - $height}]] \
        [list [expr {[$keepout yMax] - [$box yMin]}] [$box xMin] [$keepout yMax]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      $inst setLocation $x $y
      if {$strip_x >= 0 && $x >= $strip_x && [$inst getGroup] eq "NULL"} {
        $strip addInst $inst
      }
      incr moved
      break
    }
  }
  utl::info FLW 943 "$moved cells moved off macros and keep-outs."
}

if {[info commands ::ore_detailed_placement] eq ""} {
  rename ::detailed_placement ::ore_detailed_placement
  proc ::detailed_placement {args} {
    ::ore_evict_cells
    if {[llength $args] == 0} {
      set args {-max_displacement {2000 400}}
    }
    ::ore_detailed_placement {*}$args
  }
}
