# Moves one placed standard cell of the top into the monitor's keep-out, found
# as the floorplan's M4 obstruction. The floorplan check must reject the
# database that this writes and name the cell, which goes to CASE_NOTE.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set keepout ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
    set keepout [$obstruction getBBox]
  }
}
if {$keepout eq ""} {
  error "$::env(GOOD_ODB) has no M4 obstruction"
}

set moved ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
      && [$inst getPlacementStatus] eq "PLACED" && [regexp {^[A-Za-z0-9_./]+$} [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "$::env(GOOD_ODB) has no placed standard cell to move"
}
$moved setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
write_db $::env(CHECK_ODB)

set note [open $::env(CASE_NOTE) w]
puts $note "cell [$moved getName]"
close $note
