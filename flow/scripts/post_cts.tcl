# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# tree above the register leaf nearest to it. The SRAM is then clocked ahead
# of the registers that write it, which covers its hold requirement with the
# registers' clock-to-output instead of delay buffers, and the long wire to
# the pin no longer loads a register leaf. SRAM_CLOCK_LEVELS counts the tree
# levels above that leaf. The search follows the tree's buffers from the
# original net and stops at clock gates, whose leaves carry another enable.
set block [ord::get_db_block]
set levels $::env(SRAM_CLOCK_LEVELS)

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
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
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

proc tree_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set index 0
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

  set source $best
  set climbed 0
  while {$climbed < $levels} {
    set driver [tree_buffer $source]
    if {$driver eq "NULL"} break
    set source [[$driver findITerm A] getNet]
    incr climbed
  }

  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_sram_$index]
  set output [odb::dbNet_create $block clknet_sram_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {int($pin_x) - 4000}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "$inst_name/clk on [$buffer getName] from [$source getName], $climbed levels above [$best getName]."
  incr index
}
global_connect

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
