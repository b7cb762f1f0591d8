# HOLD BUFFER TRIM
# Hold repair sizes its padding by the delay cells' fast-corner delay, and an
# HB4xp67 is about three times slower at the slow corner. On the partition's
# lane inputs it padded hold to +78 ps at the fast corner with two delay cells
# and left setup at -100.7 ps (west_tags[126] after the tree). A hold buffer
# on a path that misses setup is removed while every corner keeps its hold
# margin without it, the buffer's own delay at that corner counted with 20%
# to spare. One buffer a path is removed in each round, and the parasitics
# are estimated again between rounds by the caller's command.
proc ::ore_hold_buffer_delay {inst corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -through [get_pins [get_full_name $inst]/Y]]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set arrival_in {}
  set arrival_out {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[string range $pin_name 0 [string last / $pin_name]-1] ne [get_full_name $inst]} continue
    if {[get_property $pin direction] eq "input"} {
      set arrival_in [get_property $point arrival]
    } else {
      set arrival_out [get_property $point arrival]
    }
  }
  if {$arrival_in eq {} || $arrival_out eq {}} {
    return {}
  }
  list [get_property $path slack] [expr {$arrival_out - $arrival_in}]
}

# remove_buffers refuses the delay cells (RSZ-0097), so the buffer's loads
# move to its input net by the timer's netlist edits, which keep the
# parasitics of both nets in step.
proc ::ore_remove_hold_buffer {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    utl::error FLW 995 "Hold buffer $name not found."
  }
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set output_net [get_nets -of_objects [get_pins $name/Y]]
  if {[llength [get_ports -quiet -of_objects $output_net]] > 0} {
    return 0
  }
  set loads {}
  foreach pin [get_pins -of_objects $output_net] {
    if {[get_full_name $pin] ne "$name/Y"} {
      lappend loads $pin
    }
  }
  disconnect_pin $input_net [get_pins $name/A]
  disconnect_pin $output_net [get_pins $name/Y]
  foreach pin $loads {
    disconnect_pin $output_net $pin
    connect_pin $input_net $pin
  }
  delete_instance $cells
  delete_net $output_net
  return 1
}

proc ::ore_trim_hold_buffers {setup_margin hold_margin estimate_command {rounds 3}} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set chosen [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    # Every path is read before the next query, which frees the path ends.
    set paths {}
    foreach end $ends {
      set buffers {}
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set pin_name [get_full_name $pin]
        set name [string range $pin_name 0 [string last / $pin_name]-1]
        if {[string match hold* [lindex [split $name /] end]]} {
          lappend buffers $name
        }
      }
      if {[llength $buffers] > 0} {
        lappend paths $buffers
      }
    }

    foreach buffers $paths {
      # A path keeps every buffer once one of them goes in this round.
      set free 1
      foreach name $buffers {
        if {[dict exists $chosen $name]} {
          set free 0
        }
      }
      if {!$free} continue
      foreach name $buffers {
        set keeps_hold 1
        foreach corner {fast slow} {
          set measured [::ore_hold_buffer_delay [get_cells $name] $corner]
          if {$measured eq {}} {
            set keeps_hold 0
            break
          }
          lassign $measured slack delay
          if {$slack - 1.2 * $delay < $hold_margin} {
            set keeps_hold 0
            break
          }
        }
        if {$keeps_hold} {
          dict set chosen $name 1
          break
        }
      }
    }
    set names [dict keys $chosen]
    if {[llength $names] == 0} break
    set removed 0
    foreach name $names {
      incr removed [::ore_remove_hold_buffer $name]
    }
    if {$removed == 0} break
    incr total $removed
    utl::info FLW 993 "Round $round: $removed hold buffers removed from paths short of setup."
    eval $estimate_command
  }
  utl::info FLW 994 "$total hold buffers removed from paths short of setup."
}
