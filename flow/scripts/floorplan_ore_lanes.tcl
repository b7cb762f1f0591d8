# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# BUFFER SRAMS
# One column a lane, its two banks against the south and north edges, so each
# column keeps a middle band for logic. Lane 0 stands in the west column (MY)
# with its pins on channel A, and the beat enters the middle band beside it.
# Lanes 1 (middle column, MY) and 2 (east column, R0) face each other across
# the wider channel B. The arbiter takes the east column's middle band, where
# the object stream leaves.
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel_a 15.5
set channel_b 20.5

set column_x [list \
  $core_lx \
  [expr {$core_lx + $sram_width + $channel_a}] \
  [expr {$core_lx + 2 * $sram_width + $channel_a + $channel_b}]]
set column_orientation {MY MY R0}
# place_macro puts the pins on M4 tracks, which may move a macro up by a
# fraction of a track, so the north bank stands 0.1 um below the core's edge.
set bank_y [list $core_ly [expr {$core_uy - $sram_height - 0.1}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  regexp {g_lane\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> lane bank
  place_macro -macro_name $name -location [list [lindex $column_x $lane] [lindex $bank_y $bank]] \
    -orientation [lindex $column_orientation $lane]
  $inst setPlacementStatus FIRM
}

# PINS
# Lane commands and responses enter on the west edge in the west column's
# middle band, with the beat in the middle of them. The object stream leaves
# the east edge at mid-height. The credits leave at the south-east corner and
# the scan outputs at the north-east corner, so that their clamps stand at the
# ends of the always-on strip, beside the top's channels south and north of
# the partition. Clock, reset and test come from the north over channel B.
set band_low [expr {[lindex $bank_y 0] + $sram_height + 2}]
set band_high [expr {[lindex $bank_y 1] - 2}]
set middle [expr {($core_ly + $core_uy) / 2}]

# The beat's bits fan out to all three lanes, so they are interleaved with the
# tags to spread that fan-out over the whole band.
set data_pins [get_ports lane_data*]
set tag_pins [get_ports lane_tags*]
set data_count [llength $data_pins]
set tag_count [llength $tag_pins]
set west_pins [get_ports {rsp_valid rsp_tag* rsp_status* lane_valid* lane_first* lane_last* lane_start_byte* lane_end_byte* lane_tag_count*}]
set tags_placed 0
for {set bit 0} {$bit < $data_count} {incr bit} {
  lappend west_pins [lindex $data_pins $bit]
  while {$tags_placed < ($bit + 1) * $tag_count / $data_count} {
    lappend west_pins [lindex $tag_pins $tags_placed]
    incr tags_placed
  }
}
set_io_pin_constraint -region left:$band_low-$band_high -pin_names $west_pins
set_io_pin_constraint -group -order -pin_names $west_pins

set stream_pins [concat \
  [get_ports {obj_tvalid obj_tready obj_tlast obj_tuser*}] \
  [get_ports {obj_tkeep* obj_tdata*}]]
set_io_pin_constraint -region right:[expr {$middle - 25}]-[expr {$middle + 25}] -pin_names $stream_pins
set_io_pin_constraint -group -order -pin_names $stream_pins

set credit_pins [get_ports {rsp_credit beat_credit* object_credit*}]
set_io_pin_constraint -region right:[expr {$core_ly + 0.5}]-[expr {$core_ly + 4}] -pin_names $credit_pins

set scan_pins [get_ports scan_out*]
set_io_pin_constraint -region right:[expr {$core_uy - 4}]-[expr {$core_uy - 0.5}] -pin_names $scan_pins

set channel_b_low [expr {[lindex $column_x 1] + $sram_width}]
set north_pins [get_ports {scan_in* scan_en test_mode clk_core sw_rst_n}]
set_io_pin_constraint -region top:[expr {$channel_b_low + 2}]-[expr {$channel_b_low + $channel_b - 2}] \
  -pin_names $north_pins
set_io_pin_constraint -group -order -pin_names $north_pins

# The constraints stay in the database, so the flow's own pin step keeps every
# pin in its interface's range.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
