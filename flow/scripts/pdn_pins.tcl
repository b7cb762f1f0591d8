# SWITCHED SUPPLY PINS
# A macro grid gets no pins, so VDD_SW is given a pin on each of its M9
# straps over the partition, where its own bumps land.
set block [ord::get_db_block]
set supply [$block findNet VDD_SW]
set bterm [$block findBTerm VDD_SW]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $supply VDD_SW]
}
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial

set pins 0
foreach swire [$supply getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    $pin setPlacementStatus FIRM
    incr pins
  }
}
if {$pins == 0} {
  utl::error FLW 931 "VDD_SW has no M9 strap to put a pin on."
}
utl::info FLW 932 "VDD_SW pins on $pins M9 straps."
