# ROUTER MARKERS
# After the detailed router's last pass, the signal nets named in the markers
# it left are routed again: their wires are destroyed, global route gives
# them guides again incrementally, and the detailed router runs once more
# with the flow's own arguments. In closure pass 5 the top's router stopped
# after its 15 passes with one M3 spacing marker between VSS and a
# dispatcher net (closure passes 3 and 4 had ended with none). Supply nets
# keep their straps. ROUTE_MARKER_ROUNDS bounds the rounds; what is left is
# reported in the router's report as before.

proc ::ore_marker_nets {report} {
  set nets {}
  set markers 0
  if {![file exists $report]} {
    utl::error FLW 982 "No detailed routing report $report."
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  list $markers [lsort -unique $nets]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= $::env(ROUTE_MARKER_ROUNDS)} {incr round} {
  lassign [::ore_marker_nets $report] markers names
  utl::info FLW 983 "Router markers before round $round: $markers."
  if {$markers == 0} break
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 984 "Net $name of a router marker not found."
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    utl::warn FLW 985 "Router markers name no signal net; left as they are."
    break
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 986 "Routing [$net getName] again."
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
lassign [::ore_marker_nets $report] markers names
utl::info FLW 987 "Router markers left: $markers."
