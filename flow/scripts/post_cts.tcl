# SMALL CLOCK GATES
if {[info exists ::env(SMALL_GATE_SINKS)]} {
  source [file join [file dirname [info script]] small_gates.tcl]
}

# REGISTER TREE DELAY CHAIN
if {[info exists ::env(REGS_CHAIN_BALANCE)]} {
  source [file join [file dirname [info script]] regs_chain.tcl]
}

# FAR REGISTERS
# The builder's clustering leaves some registers on a leaf whose buffer is far
# off while another leaf of the same clock gate and depth has its buffer
# beside them. In closure pass 4, lane 1's residue[178] hung 37.5 um from its
# leaf buffer, in the mouth of the channel between two SRAMs, and its routed
# leaf wire went round an SRAM (186 um), for 118 ps of clock slew and 62.8 ps
# of port skew. A register more than CLOCK_SINK_REACH um from its leaf buffer
# moves to the nearest leaf of the same gate and depth whose buffer is within
# that reach.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![$master isBlock]
    && ![string match ICG* [$master getName]]}
}

if {[info exists ::env(CLOCK_SINK_REACH)]} {
  set reach [expr {round($::env(CLOCK_SINK_REACH) * 1000)}]
  set groups [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} { incr registers }
    }
    if {$registers == 0} continue

    # The group is the first net above the leaf that no tree buffer drives.
    set depth 0
    set top $net
    while {true} {
      set above [tree_driver $top]
      if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} break
      set top [[[$above getInst] findITerm A] getNet]
      incr depth
    }
    lassign [$driver getAvgXY] found x y
    dict lappend groups "[$top getName] $depth" [list $net $x $y]
  }

  set moved 0
  dict for {group leaves} $groups {
    foreach leaf $leaves {
      lassign $leaf net driver_x driver_y
      foreach iterm [$net getITerms] {
        if {![is_register_clock $iterm]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $reach} continue
        set best NULL
        set best_distance $reach
        foreach other $leaves {
          lassign $other other_net other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best eq "NULL"} continue
        $iterm disconnect
        $iterm connect $best
        utl::info FLW 940 [format "%s: clock leaf %s (%.1f um) for %s (%.1f um)." \
          [[$iterm getInst] getName] [$best getName] [expr {$best_distance / 1000.0}] \
          [$net getName] [expr {$distance / 1000.0}]]
        incr moved
      }
    }
  }
  utl::info FLW 945 "$moved registers moved to a nearer clock leaf."
}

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
set feeds [dict create]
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

  # SRAM CLOCK FEED
  # Hung straight on the tree's net, the SRAMs' buffers stretched it across
  # the partition: in the first trial of this release the register tree's
  # root net reached 207 um to the six SRAM buffers, and its 50 ps (fast) to
  # 59 ps (slow) of wire delay, which the corners do not scale, put the west
  # edge registers 79 ps after the mean register at the fast corner and 6 ps
  # at the slow one. With SRAM_CLOCK_FEED, the SRAM buffers that share a
  # source net hang on one feed buffer placed beside that net's driver, so
  # the long wire leaves the registers' clock path.
  if {[info exists ::env(SRAM_CLOCK_FEED)]} {
    set source_name [$source getName]
    if {![dict exists $feeds $source_name]} {
      set feed_driver [tree_buffer $source]
      if {$feed_driver ne "NULL"} {
        set feed [odb::dbInst_create $block $clock_buffer clkbuf_sram_feed_[dict size $feeds]]
        set feed_net [odb::dbNet_create $block clknet_sram_feed_[dict size $feeds]]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect $source
        [$feed findITerm Y] connect $feed_net
        lassign [$feed_driver getLocation] feed_x feed_y
        $feed setLocation $feed_x $feed_y
        $feed setPlacementStatus PLACED
        utl::info FLW 925 "[$feed getName] beside [$feed_driver getName] feeds the SRAM buffers on $source_name."
        dict set feeds $source_name $feed_net
      } else {
        dict set feeds $source_name $source
      }
    }
    set source [dict get $feeds $source_name]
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

# SCAN CHAINS
source [file join [file dirname [info script]] scan_restitch.tcl]

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the clock's mean arrival at the registers, which is
# known only once the tree is built, so the constraints are read again before
# the repair that the flow's own clock tree step leaves out. The arrival is
# taken as the constraints are read, so the wires are estimated first.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc $::env(ORE_SDC)
set_propagated_clock [all_clocks]

# HOLD DELAY CELLS
# The platform bars every cell named *xp*, the HB delay cells among them, so
# hold repair padded with BUFx2 (13 ps at the fast corner). HB4xp67 gives
# 34 ps for 1.4 times the area, and the SRAMs' write data need 50 to 70 ps
# more than their shortest paths give.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# SCAN HOPS
source [file join [file dirname [info script]] scan_hops.tcl]
::ore_isolate_scan_hops cts_scan_hop $::env(HOLD_SLACK_MARGIN)
::ore_isolate_hold_data cts_hold_input $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement
repair_timing_helper

# Hold repair crowds its buffers in front of the SRAMs' pin edges, which the
# placer's default reach of 27 um cannot always clear.
detailed_placement -max_displacement {2000 400}

# HOLD BUFFER TRIM
# Legalization after the hold repair moved cells by up to 20.7 um (4% more
# wire), and on this release's partition the lane inputs then read -101.9 ps
# of setup with up to +78 ps of hold (two HB4xp67 in a row), where setup had
# read -14.8 ps before it. The trimmed paths are repaired for setup again.
source [file join [file dirname [info script]] hold_trim.tcl]
estimate_parasitics -placement
::ore_trim_hold_buffers 0 $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -placement}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
detailed_placement -max_displacement {2000 400}
check_placement -verbose
