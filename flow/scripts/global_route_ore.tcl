# HOLD DELAY CELLS
# The repairs after global route pad hold with the HB cells too (post_cts.tcl).
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# LAYER ADJUSTMENTS
# The top's overflow lies where the index's read data and the lane inputs
# pass the keep-out, on every layer. M2 and M3 keep the platform's 0.25 for
# pin access, and M4 to M7 give up 0.15 only.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# ROUTER OPTIONS ON EVERY CALL
# Every global route of this stage, the incremental brackets included, ranks
# no nets by slack and may end with congestion. The router's default of 10%
# of nets by setup slack ripped up the clock-gate tree nets north of the
# keep-out (trial L6: a clock net of 139 um between pins 39 um apart). The
# command clears -allow_congestion on each call that leaves it out, and the
# resizer's own incremental routes keep the options of the last call.
if {[info commands ::ore_global_route] eq ""} {
  rename ::global_route ::ore_global_route
  proc ::global_route {args} {
    if {"-critical_nets_percentage" ni $args} {
      lappend args -critical_nets_percentage 0
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::ore_global_route {*}$args
  }
}

# NETS ACROSS THE PARTITION
source [file join [file dirname [info script]] route_around.tcl]
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# CLOCK NET RULES
# With overflow left, the router takes the clock nets' double-spacing rules
# off one net at a time and starts its iterations again, 20 minutes a round
# on this block. The rules are taken off here, so that the clock nets route
# at the default width and spacing in one pass.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 941 "Non-default rules taken off $released nets."

# CELLS OVER THE PARTITION AND THE KEEP-OUT
source [file join [file dirname [info script]] evict_cells.tcl]
source [file join [file dirname [info script]] strip_group.tcl]
source [file join [file dirname [info script]] repair_ore.tcl]

# TEST MODE AND SCAN ENABLE NETS
source [file join [file dirname [info script]] constant_nets.tcl]
::ore_repair_constant_nets
