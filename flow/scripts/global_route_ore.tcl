# LAYER ADJUSTMENTS
# The top's overflow lies where the index's read data and the lane inputs
# pass the keep-out, on every layer. M2 and M3 keep the platform's 0.25 for
# pin access, and M4 to M7 give up 0.15 only.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# NETS ACROSS THE PARTITION
source [file join [file dirname [info script]] route_around.tcl]
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# CLOCK NET RULES
# With overflow left, the router takes the clock nets' double-spacing rules
# off one net at a time and starts its iterations again, 20 minutes a round
# on this block. The rules are taken off here, so that the clock nets route
# at the default width and spacing in one pass.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 941 "Non-default rules taken off $released nets."

# CELLS OVER THE PARTITION AND THE KEEP-OUT
# Repair after global route puts its repeaters along the routes, and some
# land over the partition or the keep-out, where no row is (DPL-0036). Each
# is moved just outside, across the nearest edge, before the detailed placer
# legalizes it. A cell moved east joins the always-on strip, whose rows hold
# only the strip's own cells.
proc ::ore_evict_cells {} {
  set block [ord::get_db_block]
  set strip [$block findGroup aon_strip]
  set strip_x [[lindex [[$strip getRegion] getBoundaries] 0] xMin]
  set keepouts [list [[$block findInst u_lanes] getBBox]]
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
      if {$x >= $strip_x && [$inst getGroup] eq "NULL"} {
        $strip addInst $inst
      }
      incr moved
      break
    }
  }
  utl::info FLW 943 "$moved cells moved off the partition and the keep-out."
}

if {[info commands ::ore_detailed_placement] eq ""} {
  rename ::detailed_placement ::ore_detailed_placement
  proc ::detailed_placement {args} {
    ::ore_evict_cells
    ::ore_detailed_placement {*}$args
  }
}
