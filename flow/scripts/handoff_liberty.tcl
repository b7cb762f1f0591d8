# HAND-OFF LIBERTY VIEWS
# The views are written from both final netlists with the hand-off
# constraints, not from the top's database: there the partition is read as
# its own view, and the views of closure pass 8 missed obj_tready's hold by
# 10.6 ps at the slow corner.
#
# write_timing_model keeps only the latest clock to output, which a view
# read alone also gives as the earliest: up to 301 ps late at the slow corner
# and 206 ps at the fast corner in closure pass 8 (upd_ready), so a hold
# check at the chip's top is optimistic by that much. The early view is the
# view with each clock-to-output table moved to the earliest arrival at its
# port, to be read with read_liberty -min beside the view with -max.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set slew_file $::env(VIEW_SLEW_FILE)
set late_file $handoff_dir/ore_${mode}_$corner.lib
set early_file $handoff_dir/ore_${mode}_${corner}_early.lib

# FLAT TIMING
foreach file $::env(VIEW_CELL_LIBERTY) {
  read_liberty $file
}
read_verilog $handoff_dir/ore_lanes.v
read_verilog $handoff_dir/6_final.v
link_design ore
read_spef $handoff_dir/6_final.spef
read_spef -path u_lanes $handoff_dir/ore_lanes.spef

# INPUT TRANSITIONS
# The view's input checks are scalar, taken at one transition a pin. The
# first session of a corner reads the constraints as written and keeps the
# transition that their BUFx4 driver gives at each data input, as an SDC of
# set_input_transition. Taken at no transition, the checks were up to 7.2 ps
# off the netlist's at the slow corner.
if {$::env(VIEW_STEP) eq "transitions"} {
  read_sdc $handoff_dir/ore.$mode.$corner.sdc
  set channel [open $slew_file w]
  set count 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        if {![string is double -strict $slew]} {
          error "no $side $edge transition at $name"
        }
        puts $channel [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew $name]
      }
    }
    incr count
  }
  close $channel
  puts "TRANSITIONS $corner: $count data inputs"
  exit
}

# The constraints' driving cell on each data input is left out: the view's
# arcs start at the pin, and the chip's own driver and wire come before it.
# Read with it, the view counted the driver's delay into its load into every
# input check, and the chip's timing counted it again into the pin's
# capacitance: in closure pass 8 that made the hold of pd_tvalid and
# pd_tid[3] 8.9 and 9.6 ps optimistic at the slow corner.
set dropped 0
set kept_commands {}
set channel [open $handoff_dir/ore.$mode.$corner.sdc]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command] || [string match {*\\} $line]} continue
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    append kept_commands $command
  }
  set command ""
}
close $channel
if {$dropped == 0} {
  error "no set_driving_cell in ore.$mode.$corner.sdc: the constraints are not those written for the hand-off"
}
set sdc_channel [file tempfile sdc_file ore_view.sdc]
puts -nonewline $sdc_channel $kept_commands
close $sdc_channel
read_sdc $sdc_file
file delete $sdc_file
read_sdc $slew_file
unset_timing_derate

# THE VIEW
write_timing_model -library_name ore_${mode}_$corner $late_file

# THE VIEW'S CLOCK-TO-OUTPUT ARCS
# One entry for each output pin and clock pin of a rising_edge group.
set channel [open $late_file]
set lines [split [read $channel] \n]
close $channel
set pin ""
set related ""
set arcs {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?;} $line -> name]} {
    set related $name
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type] && $type eq "rising_edge"} {
    dict lappend arcs $related $pin
  }
}
if {[dict size $arcs] == 0} {
  error "no clock-to-output arc in $late_file"
}

# Arrival at an output from the registers of one clock, in ps. Each output
# takes an output delay of zero on that clock, as the hand-off comparison
# does, so that every clocked path to it is an ending path.
proc port_arrival {clock port side edge} {
  set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    return [expr {1e12 * [$end data_arrival_time]}]
  }
  return ""
}

set shifts {}
set kept {}
set widest 0.0
set widest_port ""
foreach {clock_pin ports} $arcs {
  set clock [get_clocks -quiet $clock_pin]
  if {[llength $clock] != 1} {
    error "the arcs of $late_file name $clock_pin, which is no clock of ore.$mode.$corner.sdc"
  }
  set_output_delay 0 -clock $clock [get_ports $ports]
  foreach port $ports {
    set figures {}
    foreach edge {rise fall} {
      lappend figures $edge [port_arrival $clock $port max $edge] [port_arrival $clock $port min $edge]
    }
    # A port that the mode's case analysis holds constant has no clocked path
    # as an ending path, though the view may hold an arc: the arc is kept as
    # written and the port listed.
    if {[join [lmap {edge late early} $figures {concat $late $early}] ""] eq ""} {
      lappend kept "$port ($clock_pin)"
      foreach edge {rise fall} {
        dict set shifts $port $clock_pin $edge 0.0
      }
      continue
    }
    foreach {edge late early} $figures {
      if {$late eq "" || $early eq ""} {
        error "$port $edge from $clock_pin: no clocked path in the netlist for one edge or side"
      }
      if {$early > $late + 0.05} {
        error "$port $edge from $clock_pin: earliest $early ps after latest $late ps"
      }
      set shift [expr {$early - $late}]
      dict set shifts $port $clock_pin $edge $shift
      if {$shift < $widest} {
        set widest $shift
        set widest_port "$port $edge"
      }
    }
  }
}

# THE EARLY VIEW
set pin ""
set related ""
set type ""
set table ""
set moved 0
set written {}
foreach line $lines {
  if {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head name tail]} {
    set line "$head${name}_early$tail"
  } elseif {[regexp {^(\s*comment\s*:\s*)".*"(;.*)$} $line -> head tail]} {
    set line "$head\"Earliest clock to output, written by flow/scripts/handoff_liberty.tcl from\
      ore_${mode}_$corner.lib and the final netlists\"$tail"
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?;} $line -> name]} {
    set related $name
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> name]} {
    set table $name
  } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set shift [dict get $shifts $pin $related $edge]
    set moved_values {}
    foreach value [split $values ,] {
      lappend moved_values [format %.5f [expr {[string trim $value] + $shift}]]
    }
    set line "$head[join $moved_values ,]$tail"
    incr moved
  }
  lappend written $line
}
set arc_count 0
dict for {port by_clock} $shifts {
  incr arc_count [dict size $by_clock]
}
if {$moved != 2 * $arc_count} {
  error "moved $moved clock-to-output tables, expected [expr {2 * $arc_count}]"
}
set channel [open $early_file w]
puts -nonewline $channel [join $written \n]
close $channel
if {[llength $kept] > 0} {
  puts "Kept as the view wrote them, no clocked path in the netlist in $mode: [join $kept {, }]"
}
puts [format "VIEWS %s %s: %d clock-to-output arcs of %d ports moved, %d kept; the widest move %.1f ps (%s)" \
  $mode $corner [expr {$arc_count - [llength $kept]}] [dict size $shifts] [llength $kept] [expr {-$widest}] $widest_port]
