# ALWAYS-ON STRIP
# The detailed placer keeps the strip's rows for the strip's own cells, and
# would move any other cell there across the partition. The object stream's
# output buffers join the clamps, and so does every cell that global placement
# and repair left on the strip, such as the stream's input buffer and handshake
# gate and repeaters of the clamp enable.
set block [ord::get_db_block]
set strip [$block findGroup aon_strip]
set strip_box [lindex [[$strip getRegion] getBoundaries] 0]
set joined 0

foreach port [get_ports -filter "direction == output" obj_*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
      $strip addInst [$iterm getInst]
      incr joined
    }
  }
}

# Beside the partition the strip's rows begin only past the macro halo. A
# member left west of its row's first site made the detailed placer push the
# clamps to the ends of the strip, so it is first moved onto that site.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set row_starts {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [$strip_box xMin]} {
    dict set row_starts [$box yMin] [expr {max([$box xMin], [$strip_box xMin])}]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  if {[$box xMax] > [$strip_box xMin] && [$box xMin] < [$strip_box xMax]
      && [$box yMax] > [$strip_box yMin] && [$box yMin] < [$strip_box yMax]} {
    $strip addInst $inst
    incr joined
    set row_y [expr {$core_y + round(double([$box yMin] - $core_y) / $row_height) * $row_height}]
    if {[dict exists $row_starts $row_y] && [$box xMin] < [dict get $row_starts $row_y]} {
      $inst setLocation [dict get $row_starts $row_y] $row_y
    }
  }
}
utl::info FLW 921 "$joined cells joined the always-on strip."


source [file join [file dirname [info script]] channel_buffers.tcl]
