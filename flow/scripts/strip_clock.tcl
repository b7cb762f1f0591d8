# STRIP CLOCK
# The always-on strip lies east of the partition, whose outline no top wire
# may cross, so the tree reaches the strip's leaf over a repeater at the
# partition's corner, and the closure pass clocked obj_done_q 85 ps after the
# mean of the port registers (limit 46.9 ps). The chain into the strip's leaf
# is therefore fed from the level of the tree that brings its registers
# nearest to the mean arrival of the block's other registers, measured here on
# the placed tree.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ORE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set strip [$block findGroup aon_strip]
if {$strip eq "NULL"} {
  utl::error FLW 970 "No always-on strip group."
}

proc ::ore_clock_arrival {pin} {
  # The worst slack brings the arrivals up to date.
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc ::ore_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The strip's registers and their clock pins.
set strip_clocks {}
foreach inst [$strip getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lappend strip_clocks $clock
  }
}
if {[llength $strip_clocks] == 0} {
  utl::error FLW 971 "No register in the always-on strip."
}

# The strip's leaf buffer, the repeaters in front of it, and the tree nets
# above them up to the root.
set leaf_net [[lindex $strip_clocks 0] getNet]
set leaf [::ore_net_driver $leaf_net]

# The strip's leaf gets a repeater of its own at the partition's south-east
# corner, so that the wire from the tree runs along the south channel. The
# tree's wire repair had put the strip's leaf and a leaf west of the
# partition on one repeater, and global route then took that net straight
# over the partition (242 overflow on M6).
set partition_box [[$block findInst u_lanes] getBBox]
set core [$block getCoreArea]
set corner_repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] strip_clock_repeater]
set corner_net [odb::dbNet_create $block strip_clock_corner]
$corner_net setSigType CLOCK
set leaf_input [$leaf findITerm A]
set tree_net [$leaf_input getNet]
$leaf_input disconnect
$leaf_input connect $corner_net
[$corner_repeater findITerm A] connect $tree_net
[$corner_repeater findITerm Y] connect $corner_net
$corner_repeater setLocation [expr {[$partition_box xMax] - 4000}] \
  [expr {([$core yMin] + [$partition_box yMin]) / 2 - 270}]
$corner_repeater setPlacementStatus PLACED
global_connect

# The chain above the leaf ends at the first repeater that also drives other
# loads, since moving that one would move their clock too.
set head $corner_repeater
set net $tree_net
while {1} {
  set driver [::ore_net_driver $net]
  if {$driver eq "NULL" || [string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} break
  if {[llength [$net getITerms]] > 2} break
  set head $driver
  set net [[$driver findITerm A] getNet]
}
set levels [list $net]
while {1} {
  set driver [::ore_net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
  lappend levels $net
}

# Mean arrival of the other registers on the same tree.
set strip_names {}
foreach clock $strip_clocks {
  lappend strip_names [[$clock getInst] getName]
}
set strip_pin [get_pins "[lindex $strip_names 0]/CLK"]
proc ::ore_mean_arrival {strip_names} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] in $strip_names} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || ![string match *clk_core_regs* [get_full_name $net]]} continue
    set arrival [::ore_clock_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

# FEED CHAIN
# The feed from a tree level to the strip's corner repeater is a long wire
# round the partition. Left unbuffered, it read 447 ps of slew at the
# repeater in closure pass 6 (about 311 um from clknet_2_0_0_clk_core_regs),
# and the strip came 76 ps late at the slow corner; closure pass 5's feed one
# level higher came 58 ps early, so the placed estimate of such a wire is no
# guide. The feed now runs through BUFx16f repeaters every STRIP_FEED_PITCH
# um along an L-shaped path: from the level's buffer west of the partition if
# need be, down to the south channel, and east to the corner repeater. Each
# level is judged with its own chain in place.
set pitch [expr {round($::env(STRIP_FEED_PITCH) * 1000)}]
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set channel_y [expr {([$core yMin] + [$partition_box yMin]) / 2 - 270}]
set corner_x [expr {[$partition_box xMax] - 4000}]
set west_x [expr {[$partition_box xMin] - 4000}]

# Points every pitch along the path from (x, y) to the corner repeater; a
# last stretch shorter than half a pitch gets no repeater of its own.
proc ::ore_feed_points {x y west_x channel_y corner_x pitch} {
  set x0 [expr {min($x, $west_x)}]
  set path [list [list $x $y] [list $x0 $y] [list $x0 $channel_y] [list $corner_x $channel_y]]
  set total 0
  set legs {}
  for {set i 0} {$i < 3} {incr i} {
    lassign [lindex $path $i] ax ay
    lassign [lindex $path [expr {$i + 1}]] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    lappend legs [list $ax $ay $bx $by $total $length]
    set total [expr {$total + $length}]
  }
  set points {}
  for {set at $pitch} {$at <= $total - $pitch / 2} {incr at $pitch} {
    foreach leg $legs {
      lassign $leg ax ay bx by start length
      if {$length > 0 && $at >= $start && $at <= $start + $length} {
        set f [expr {double($at - $start) / $length}]
        lappend points [list [expr {round($ax + $f * ($bx - $ax))}] [expr {round($ay + $f * ($by - $ay))}]]
        break
      }
    }
  }
  return $points
}

# Builds the chain from a tree net to the head's input and returns its
# repeaters; ::ore_remove_feed takes it out again.
proc ::ore_build_feed {candidate head_input points master} {
  set block [ord::get_db_block]
  set repeaters {}
  set net $candidate
  set index 0
  foreach point $points {
    set repeater [odb::dbInst_create $block $master strip_feed_$index]
    set output [odb::dbNet_create $block strip_feed_net_$index]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set net $output
    incr index
  }
  $head_input disconnect
  $head_input connect $net
  return $repeaters
}

proc ::ore_remove_feed {repeaters head_input} {
  $head_input disconnect
  foreach repeater [lreverse $repeaters] {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}

set head_input [$head findITerm A]
$head_input disconnect
set best ""
set best_error 0
set index 0
# The clock port's own net is left out: fed from it in closure pass 4, the
# wire round the partition to the strip's repeater put the port and the
# root buffer over the slew limit (493 ps at the repeater).
foreach candidate $levels {
  set driver [::ore_net_driver $candidate]
  if {$driver eq "NULL"} continue
  lassign [[$driver findITerm Y] getAvgXY] found x y
  set points [::ore_feed_points $x $y $west_x $channel_y $corner_x $pitch]
  set repeaters [::ore_build_feed $candidate $head_input $points $feed_master]
  estimate_parasitics -placement
  set arrival [::ore_clock_arrival $strip_pin]
  if {$arrival eq ""} {
    utl::error FLW 974 "No clock arrival at the strip's register [lindex $strip_names 0]."
  }
  if {$index == 0} {
    set mean [::ore_mean_arrival $strip_names]
  }
  set error [expr {abs($arrival - $mean)}]
  utl::info FLW 972 [format "Strip clock from %s over %d feed repeaters: %.1f ps against a mean of %.1f ps." \
    [$candidate getName] [llength $repeaters] $arrival $mean]
  if {$best eq "" || $error < $best_error} {
    set best $candidate
    set best_error $error
  }
  ::ore_remove_feed $repeaters $head_input
  incr index
}
set driver [::ore_net_driver $best]
lassign [[$driver findITerm Y] getAvgXY] found x y
set repeaters [::ore_build_feed $best $head_input \
  [::ore_feed_points $x $y $west_x $channel_y $corner_x $pitch] $feed_master]
global_connect
estimate_parasitics -placement
utl::info FLW 973 "Strip clock chain [$head getName] fed from [$best getName] over [llength $repeaters] feed repeaters."
