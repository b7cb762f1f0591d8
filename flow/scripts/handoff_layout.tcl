# HAND-OFF LAYOUT VIEWS
read_db $::env(RESULTS_DIR)/6_final.odb
set handoff_dir $::env(HANDOFF_DIR)
write_abstract_lef -bloat_occupied_layers $handoff_dir/ore.lef

# PIN ORDER
# Pins by edge, in order along it: west and east from south to north, south
# and north from west to east.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + $dbu} {
      set side west
      set along $y
    } elseif {$x >= [$die xMax] - $dbu} {
      set side east
      set along $y
    } elseif {$y <= [$die yMin] + $dbu} {
      set side south
      set along $x
    } else {
      set side north
      set along $x
    }
    lappend pins [list $side $along [$bterm getName] [[$box getTechLayer] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set pin_file [open $handoff_dir/ore_pins.csv w]
puts $pin_file "side,order,pin,layer,x_um,y_um"
foreach side {west east south north} {
  set order 0
  foreach pin [lsort -index 1 -integer [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin side along name layer x y
    puts $pin_file [format "%s,%d,%s,%s,%.3f,%.3f" $side $order $name $layer $x $y]
    incr order
  }
}
close $pin_file
