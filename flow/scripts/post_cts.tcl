# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of its own clock whose registers lie
# nearest to it. The search follows the tree's buffers from the original
# net and stops at clock gates, whose leaves carry another enable.
set block [ord::get_db_block]

proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        # Dummy loads that balance the tree drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend leaves $net
      }
    }
  }
  lsort -unique $leaves
}

proc sink_center {net} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 924 "$inst_name: its clock net $net_name is gone after the tree."
  }
  set best NULL
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    lassign [sink_center $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 922 "$inst_name: no register leaf on $net_name."
  }
  $pin connect $best
  utl::info FLW 923 "$inst_name/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its registers."
}

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the clock's mean arrival at the registers, which is
# known only once the tree is built, so the constraints are read again before
# the repair that the flow's own clock tree step leaves out.
set ::clock_tree_built 1
read_sdc $::env(ORE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper

# Hold repair crowds its buffers in front of the SRAMs' pin edges, which the
# placer's default reach of 27 um cannot always clear.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
