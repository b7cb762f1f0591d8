# SCAN HOPS ON SHARED NETS
# In trial L6 the top's hold misses were scan inputs on nets shared with
# functional loads (at the fast corner, lane_data[49] QN to the merge unit's
# slot_tag[15]/SI at -18.5 ps). Each scan input under the margin on a shared
# net gets a buffer of its own beside it, so that hold repair pads the scan
# hop apart from the functional loads. insert_buffer is given the buffer's
# and the net's names, because without them this OpenROAD crashes.
proc ::ore_isolate_scan_hops {prefix margin} {
  set block [ord::get_db_block]

  # The pins are listed before any buffer goes in.
  set hops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {$loads < 2} continue
    set pin [get_pins "[$inst getName]/SI"]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    lassign [$iterm getAvgXY] found x y
    lappend hops [list $pin $x $y]
  }

  set count 0
  foreach hop $hops {
    lassign $hop pin x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $prefix -net_name ${prefix}_net
    incr count
  }
  if {$count > 0} {
    detailed_placement
  }
  utl::info FLW 975 "$count scan inputs under $margin ps of hold on shared nets given their own buffer."
}

# DATA INPUTS ON NETS WITH A SETUP-CRITICAL LOAD
# Hold repair puts one buffer ahead of every load under the hold margin on a
# net, and takes it out again when the design's worst setup slack falls. On
# the placed partition of this release a lane command input reached
# west_start_byte[9] at -33.3 ps of hold with 178 ps of setup to spare, but
# its port buffer also fed a decoder input under the hold margin at -16.5 ps
# of setup, so no buffer stayed. A register data input under the margin gets
# a buffer of its own where another load of its net has less setup slack
# than three times its hold shortfall (delay cells are about that much
# slower at the slow corner).
proc ::ore_isolate_hold_data {prefix margin} {
  set block [ord::get_db_block]

  set inputs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [get_pins "[$inst getName]/D"]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    set room [expr {3.0 * ($margin - $slack)}]
    set critical 0
    foreach other [$net getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} continue
      set other_pin [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      set setup [get_property $other_pin slack_max]
      if {[string is double -strict $setup] && $setup < $room} {
        set critical 1
        break
      }
    }
    if {!$critical} continue
    lassign [$iterm getAvgXY] found x y
    lappend inputs [list $pin $x $y]
  }

  set count 0
  foreach input $inputs {
    lassign $input pin x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $prefix -net_name ${prefix}_net
    incr count
  }
  if {$count > 0} {
    detailed_placement
  }
  utl::info FLW 977 "$count register data inputs under $margin ps of hold given their own buffer beside a setup-critical load."
}
