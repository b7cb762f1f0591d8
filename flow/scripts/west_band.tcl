# WEST EDGE REGISTERS
# The registers that take the lane commands and responses stand in a band
# along the west edge, as tall as the span of the west pins. Placed freely,
# they followed their loads into the lanes, up to 91 um from their pins
# (median 28 um), and each input's hold delay then sat on a long net: in
# trial L8 a delay cell midway on lane_tags[105] drove 26 fF at 628 ps of
# slew, and the lane inputs read setup -335.9 ps and hold -27.8 ps after
# global route. In trial L9, with a band 8 um wide, the placed registers
# stood at most 40 um from their pins (median 9 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# BAND
set low [$core yMax]
set high [$core yMin]
foreach bterm [$block getBTerms] {
  if {![string match {lane_*} [$bterm getName]] && ![string match {rsp_*} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
}
set low [expr {[$core yMin] + int(floor(double($low - [$core yMin]) / $row_height)) * $row_height}]
set high [expr {[$core yMin] + int(ceil(double($high - [$core yMin]) / $row_height)) * $row_height}]
set width [expr {int(ceil($::env(WEST_BAND_WIDTH) * $dbu / $site_width)) * $site_width}]
set band [odb::dbRegion_create $block west_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band [$core xMin] $low [expr {[$core xMin] + $width}] $high

# REGISTERS
set registers [odb::dbGroup_create $band west_band]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match {west_*} [$inst getName]]} continue
  $registers addInst $inst
  incr count
}
utl::info FLW 991 [format "%d west edge registers held in a band of %.2f x %.2f um." $count \
  [expr {double($width) / $dbu}] [expr {double($high - $low) / $dbu}]]
