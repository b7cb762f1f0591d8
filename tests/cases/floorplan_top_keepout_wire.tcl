# Gives one signal net of the top two more routed segments: one on M4 across
# the monitor's keep-out (the floorplan's M4 obstruction), and one on M8
# 10 um south of it, above the signal layers. The floorplan check must reject
# the database that this writes on both, and name the net, which goes to
# CASE_NOTE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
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

set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [regexp {^[A-Za-z0-9_./]+$} [$net getName]]} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  error "$::env(GOOD_ODB) has no signal net to route"
}

# A routed net keeps its wire and gets the segments appended.
set encoder [odb::dbWireEncoder]
set wire [$chosen getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $chosen]
} else {
  $encoder append $wire
}
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {[$keepout xMin] - 2 * $dbu}] $y
$encoder addPoint [expr {[$keepout xMax] + 2 * $dbu}] $y
set y [expr {[$keepout yMin] - 10 * $dbu}]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [$keepout xMin] $y
$encoder addPoint [$keepout xMax] $y
$encoder end
write_db $::env(CHECK_ODB)

set note [open $::env(CASE_NOTE) w]
puts $note "net [$chosen getName]"
close $note
