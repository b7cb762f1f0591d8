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

# FAR REGISTERS
# A register more than CLOCK_LEAF_REACH um from its leaf buffer is moved to a
# copy of that buffer placed among the far registers and fed from the same
# net. The tree builder's leaves reach up to 50 um across, and in the
# partition's closure passes two of lane 1's residue leaves were routed with
# 173 and 186 um of wire (the median leaf has 35 um): the far register of one
# missed the clock slew and port skew limits.
if {[info exists ::env(CLOCK_LEAF_REACH)]} {
  set reach [expr {$::env(CLOCK_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [tree_buffer $net]
    if {$driver eq "NULL"} continue
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found && abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    if {[llength $far] == 0} continue
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
    set output [odb::dbNet_create $block [$net getName]_far]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    utl::info FLW 925 "[llength $far] registers of [$net getName] moved to [$copy getName]."
    incr split
  }
  utl::info FLW 926 "$split leaf buffers copied for registers beyond $::env(CLOCK_LEAF_REACH) um."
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
