# Adds an M3 stripe of the top's ground net across the monitor's keep-out
# (the floorplan's M4 obstruction). The floorplan check must reject the
# database that this writes and name the net, which goes to CASE_NOTE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set keepout ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
    set keepout [$obstruction getBBox]
  }
}
if {$keepout eq ""} {
  error "$::env(GOOD_ODB) has no M4 obstruction"
}

set ground ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND" && [llength [$net getSWires]]} {
    set ground $net
    break
  }
}
if {$ground eq ""} {
  error "$::env(GOOD_ODB) has no ground net with special wires"
}

set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set half_width [expr {round(0.05 * $dbu)}]
odb::dbSBox_create [lindex [$ground getSWires] 0] [[ord::get_db_tech] findLayer M3] \
  [expr {[$keepout xMin] - 2 * $dbu}] [expr {$y - $half_width}] \
  [expr {[$keepout xMax] + 2 * $dbu}] [expr {$y + $half_width}] STRIPE
write_db $::env(CHECK_ODB)

set note [open $::env(CASE_NOTE) w]
puts $note "net [$ground getName]"
close $note
