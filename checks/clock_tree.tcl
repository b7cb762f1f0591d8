set level $::env(CLOCK_TREE_LEVEL)
set mode $::env(CLOCK_TREE_MODE)
set corner $::env(CLOCK_TREE_CORNER)
set report [open $::env(CLOCK_TREE_REPORT) w]
set failures 0

proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

proc fail {key text} {
  global failures
  note "FAIL $key $text"
  incr failures
}

proc summary {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc summary_row {clock group values} {
  lassign [summary $values] count lowest highest mean
  format "%-10s %-10s %6d %9.1f %9.1f %9.1f" $clock $group $count $lowest $highest $mean
}

# Late arrival in ps of each clock at a pin, for a rise and a fall at the pin,
# counted from the clock edge that launched it, so that an inverted branch
# is measured from its own edge.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      if {![dict exists $found $clock $transition] || $latency > [dict get $found $clock $transition]} {
        dict set found $clock $transition $latency
      }
    }
    $paths finish
  }
  return $found
}

# The edge at which a sink takes data, or empty for a pin that only passes
# the clock on.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc values_of {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : {}}
}

# LIBRARIES AND DATABASE
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_ODB)
if {abs([sta::time_ui_sta 1.0] / 1e-12 - 1.0) > 1e-6} {
  error "the libraries' time unit is not 1 ps"
}

# PARASITICS
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  set parasitics "extracted, $::env(CLOCK_TREE_SPEF)"
} else {
  source $::env(CLOCK_TREE_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# Clock-path slew limits are taken as the constraints set them. A limit on a
# clock without -data_path also covers its clock path.
set slew_limits {}
rename ::set_max_transition ::constraints_set_max_transition
proc ::set_max_transition {args} {
  global slew_limits
  set flags [lsearch -all -inline -glob $args -*]
  lassign [lsearch -all -inline -not -glob $args -*] slew objects
  set edges [lmap flag {-rise -fall} {
    if {$flag ni $flags} continue
    string range $flag 1 end
  }]
  if {![llength $edges]} {
    set edges {rise fall}
  }
  if {"-clock_path" in $flags || "-data_path" ni $flags} {
    foreach object $objects {
      if {![string match *_p_Clock $object]} continue
      foreach edge $edges {
        set key [list [sta::get_name $object] $edge]
        if {![dict exists $slew_limits $key] || $slew < [dict get $slew_limits $key]} {
          dict set slew_limits $key $slew
        }
      }
    }
  }
  ::constraints_set_max_transition {*}$args
}
read_sdc $::env(CLOCK_TREE_SDC)

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ARRIVALS
sta::worst_slack_cmd max

note "$level in $mode at the $corner corner"
note "  database     $::env(CLOCK_TREE_ODB)"
note "  constraints  $::env(CLOCK_TREE_SDC)"
note "  parasitics   $parasitics"
note ""

# CLOCK PINS
# Every pin that carries a clock in this mode, sorted into sinks (register,
# SRAM and partition clock pins) and the tree between them. The timer counts
# every cell with a clock-to-output arc as a register, so the macros are told
# apart by their LEF class.
set macros {}
set registers {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set macros $instance $pin
  } else {
    dict set registers $instance $pin
  }
}
set partition ""
if {[info exists ::env(CLOCK_TREE_PARTITION)]} {
  set partition $::env(CLOCK_TREE_PARTITION)
}

set clock_pins {}
set arrivals {}
set sinks {}
foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::get_port_pin $port}]] {
  if {![sta::is_clock $pin]} continue
  set name [get_full_name $pin]
  set instance [expr {[$pin instance] eq "NULL" ? "" : [get_full_name [$pin instance]]}]
  lappend clock_pins $pin
  dict set arrivals $name [clock_arrivals $pin]
  set edge [active_edge $pin]
  if {$edge eq ""} continue
  if {$instance eq $partition} {
    set group partition
  } elseif {[dict exists $macros $instance]} {
    set group SRAMs
  } else {
    set group registers
  }
  dict set sinks $name [list $group $edge]
}
if {![llength $clock_pins]} {
  error "no pin carries a clock"
}

# Late latency of the active edge at each sink, by clock.
proc sink_latency {name} {
  global arrivals sinks
  set edge [lindex [dict get $sinks $name] 1]
  set found {}
  dict for {clock transitions} [dict get $arrivals $name] {
    if {[dict exists $transitions $edge]} {
      dict set found $clock [dict get $transitions $edge]
    }
  }
  return $found
}

# INSERTION DELAY
note "Insertion delay in ps, the late arrival of the active edge at each sink"
note [format "%-10s %-10s %6s %9s %9s %9s" clock sinks count min max mean]
set insertion {}
dict for {name entry} $sinks {
  set group [lindex $entry 0]
  dict for {clock latency} [sink_latency $name] {
    dict lappend insertion [list $clock $group] $latency
  }
}
foreach clock [lsort -unique [lmap key [dict keys $insertion] {lindex $key 0}]] {
  foreach group {registers SRAMs partition} {
    if {[dict exists $insertion [list $clock $group]]} {
      note [summary_row $clock $group [dict get $insertion [list $clock $group]]]
    }
  }
}
proc clocked {pin} {
  global sinks
  set name [get_full_name $pin]
  expr {[dict exists $sinks $name] && [dict size [sink_latency $name]]}
}

set unclocked 0
dict for {instance pin} $registers {
  incr unclocked [expr {![clocked $pin]}]
}
if {$unclocked} {
  note "$unclocked of [dict size $registers] register clock pins see no active clock edge in this mode."
}
dict for {instance pin} $macros {
  if {![clocked $pin]} {
    note "[get_full_name $pin] sees no active clock edge in this mode."
  }
}
note ""

# PORT REGISTERS
# Registers whose data input is reached from an input port, or whose output
# reaches an output port, through combinational logic only. Ports held
# constant in this mode are left out. Only the D pin counts as data, since
# scan_en reaches the SE pin of every scan flop.
proc registers_behind {inputs outputs} {
  global registers
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      set instance [expr {[$pin instance] eq "NULL" ? "" : [get_full_name [$pin instance]]}]
      if {[dict exists $registers $instance] && [get_property $pin lib_pin_name] eq "D"} {
        dict set found $instance 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      set instance [expr {[$pin instance] eq "NULL" ? "" : [get_full_name [$pin instance]]}]
      if {[dict exists $registers $instance] && [dict get $registers $instance] eq $pin} {
        dict set found $instance 1
      }
    }
  }
  dict keys $found
}

proc latencies_of {instances} {
  global registers sinks
  set found {}
  foreach instance $instances {
    set name [get_full_name [dict get $registers $instance]]
    if {![dict exists $sinks $name]} continue
    dict for {clock latency} [sink_latency $name] {
      dict lappend found $clock $latency
    }
  }
  return $found
}

set inputs [lmap port [all_inputs -no_clocks] {
  if {[constant [sta::get_port_pin $port]]} continue
  set port
}]
set outputs [lmap port [all_outputs] {
  if {[constant [sta::get_port_pin $port]]} continue
  set port
}]
set port_latency [latencies_of [registers_behind $inputs $outputs]]

note "Port registers in ps, the late arrival of the active edge"
note [format "%-10s %-10s %6s %9s %9s %9s %9s" clock sinks count min max mean skew]
dict for {clock values} $port_latency {
  lassign [summary $values] count lowest highest mean
  note "[summary_row $clock ports $values] [format %9.1f [expr {$highest - $lowest}]]"
}
if {![dict size $port_latency]} {
  note "No port register is clocked in this mode."
}
note ""

# LATENCY FILE
# The top adds the partition's own insertion delay to the arrival at the
# partition's clock pin. Clocks are named by their source port.
set latency_file [open $::env(CLOCK_TREE_LATENCY) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [join [lmap pin [$clock sources] {get_full_name $pin}] ,]
  puts $latency_file "$clock_name $sources registers [summary [values_of $insertion [list $clock_name registers]]]"
  puts $latency_file "$clock_name $sources ports [summary [values_of $port_latency $clock_name]]"
}
close $latency_file

# BOUNDARY
# At the top, the partition's registers are clocked at the arrival at its
# clock pin plus its own insertion delay, and are compared with the top's
# registers that drive the partition or take its outputs.
proc liberty_tree_latency {file port} {
  set channel [open $file]
  set inside 0
  set side ""
  set table ""
  set unit ""
  set found {}
  while {[gets $channel line] >= 0} {
    regexp {time_unit\s*:\s*"?([^";]+)"?} $line -> unit
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set inside [expr {$name eq $port}]
      set side ""
      continue
    }
    if {!$inside} continue
    regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side
    regexp {(cell_rise|cell_fall)} $line -> table
    if {$side ne "" && $table eq "cell_rise" && [regexp {values\s*\(\s*"([^"]+)"} $line -> value]} {
      dict set found $side [string trim $value]
      set side ""
    }
  }
  close $channel
  set unit [string trim $unit]
  if {$unit ne "1ps"} {
    error "$file gives times in '$unit', not 1ps"
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "$file has no clock tree latency for $port"
  }
  return $found
}

if {$partition ne ""} {
  note "Boundary in ps, the late arrival of the active edge"
  if {$::env(CLOCK_TREE_PARTITION_LATENCY) eq ""} {
    note "No insertion delay of the partition is given for $mode, so the boundary is not compared."
  } else {
    set own {}
    set channel [open $::env(CLOCK_TREE_PARTITION_LATENCY)]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 7} {
        error "unreadable line in $::env(CLOCK_TREE_PARTITION_LATENCY): $line"
      }
      lassign $line clock_name source group count lowest highest mean
      dict set own $source $group [list $count $lowest $highest $mean]
    }
    close $channel

    set partition_pins [get_pins -of_objects [get_cells $partition]]
    set partition_outputs {}
    set partition_inputs {}
    foreach pin $partition_pins {
      if {[sta::is_clock $pin] || [constant $pin]} continue
      if {[get_property $pin direction] eq "output"} {
        lappend partition_outputs $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend partition_inputs $pin
      }
    }
    set neighbour_latency [latencies_of [registers_behind $partition_outputs $partition_inputs]]

    set compared 0
    foreach pin $partition_pins {
      set name [get_full_name $pin]
      if {![dict exists $sinks $name]} continue
      set port [get_property $pin lib_pin_name]
      if {![dict exists $own $port ports]} {
        error "the partition's latency file has no port registers on $port"
      }
      lassign [dict get $own $port ports] count lowest highest mean
      if {$count == 0} {
        error "the partition's latency file has no clocked port register on $port"
      }
      set tree [liberty_tree_latency $::env(CLOCK_TREE_PARTITION_LIB) $port]
      dict for {clock pin_latency} [sink_latency $name] {
        note [format "%s: arrival %.1f, the partition's port registers %.1f to %.1f (mean %.1f) on its own database" \
          $name $pin_latency $lowest $highest $mean]
        note [format "  its Liberty view gives %.1f to %.1f from the pin" [dict get $tree min] [dict get $tree max]]
        set far_lowest [expr {$pin_latency + $lowest}]
        set far_highest [expr {$pin_latency + $highest}]
        set far_mean [expr {$pin_latency + $mean}]
        note [format "  partition port registers seen from the top: %.1f to %.1f (mean %.1f)" $far_lowest $far_highest $far_mean]
        if {![dict exists $neighbour_latency $clock]} {
          note "  no register of the top on $clock talks to the partition"
          continue
        }
        lassign [summary [dict get $neighbour_latency $clock]] near_count near_lowest near_highest near_mean
        note [format "  %d registers of the top that talk to the partition: %.1f to %.1f (mean %.1f)" \
          $near_count $near_lowest $near_highest $near_mean]
        note [format "  skew across the boundary: %.1f between the means, %.1f at worst" \
          [expr {$far_mean - $near_mean}] \
          [expr {max(abs($far_highest - $near_lowest), abs($near_highest - $far_lowest))}]]
        incr compared
      }
    }
    if {!$compared} {
      error "no clock reaches a clock pin of $partition"
    }
  }
  note ""
}

# CLOCK SLEW
note "Clock slew in ps at [llength $clock_pins] pins of the clock network"
set worst {}
set over {}
set dark 0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    set reached 0
    dict for {clock transitions} [dict get $arrivals $name] {
      if {![dict exists $transitions $edge]} continue
      incr reached
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew $name $edge]
      }
      if {[dict exists $slew_limits [list $clock $edge]] && $slew > [dict get $slew_limits [list $clock $edge]]} {
        dict lappend over $clock [list $slew $name $edge]
      }
    }
    incr dark [expr {!$reached}]
  }
}
dict for {clock entry} $worst {
  lassign $entry slew name edge
  set limited [expr {[dict exists $slew_limits [list $clock rise]] || [dict exists $slew_limits [list $clock fall]]}]
  if {!$limited} {
    note [format "%s: worst %.1f (%s) at %s. The constraints set no clock-path slew limit on %s, so this is not judged." \
      $clock $slew $edge $name $clock]
    continue
  }
  set limits [lmap transition {rise fall} {
    set key [list $clock $transition]
    expr {[dict exists $slew_limits $key] ? "$transition [dict get $slew_limits $key]" : "$transition none"}
  }]
  if {![dict exists $over $clock]} {
    note [format "%s: worst %.1f (%s) at %s, within the limit (%s)" $clock $slew $edge $name [join $limits ", "]]
    continue
  }
  set pins_over [lsort -real -decreasing -index 0 [dict get $over $clock]]
  fail clock_slew [format "%s: %d pin edges over the limit (%s), worst %.1f (%s) at %s" \
    $clock [llength $pins_over] [join $limits ", "] $slew $edge $name]
  foreach entry [lrange $pins_over 0 9] {
    lassign $entry slew name edge
    note [format "  %9.1f %s %s" $slew $edge $name]
  }
}

# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, so in shift the pins behind such a gate have no rising clock slew
# to judge.
if {$dark && [dict size $slew_limits]} {
  fail clock_slew "$dark pin edges of the clock network see no clock in this mode, so their slew is not judged against the limit"
} elseif {$dark} {
  note "$dark pin edges of the clock network see no clock in this mode and are left out."
}
note ""

if {$failures} {
  note "$failures failures"
  close $report
  exit 1
}
note "no failures"
close $report
