# NETS ACROSS THE PARTITION, BEFORE GLOBAL ROUTE
# As after placement and the clock tree, but a pin in a channel no longer
# exempts a net: a clamp-enable repeater west of the partition that drove
# clamps in the strip and one buffer in the north channel still went straight
# across the partition, since the global router did not take the detour that
# its bounding box allowed.
set block [ord::get_db_block]
set strip [$block findGroup aon_strip]
set strip_box [lindex [[$strip getRegion] getBoundaries] 0]
set partition_box [[$block findInst u_lanes] getBBox]
set part_lx [$partition_box xMin]
set part_ux [$partition_box xMax]
set part_ly [$partition_box yMin]
set part_uy [$partition_box yMax]
set core [$block getCoreArea]
set south_y [expr {([$core yMin] + $part_ly) / 2}]
set north_y [expr {($part_uy + [$core yMax]) / 2}]
set channel_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

proc pin_xy {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set west 0
  set east 0
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_xy $term] x y
    if {$x < $part_lx + 1000} { incr west }
    if {$x > $part_ux - 1000} { incr east }
  }
  if {$west > 0 && $east > 0} {
    lappend crossing $net
  }
}

# Repeaters stand along the path around the partition, at most 60 um apart,
# since the detour is up to 330 um long.
set repeater_spacing 60000
set split 0
foreach net $crossing {
  set driver NULL
  set terms [concat [$net getITerms] [$net getBTerms]]
  foreach term $terms {
    if {[string match *dbITerm* $term] ? [$term isOutputSignal] : [$term getIoType] eq "INPUT"} {
      set driver $term
      lassign [pin_xy $term] driver_x driver_y
    }
  }
  if {$driver eq "NULL"} continue
  set driver_west [expr {$driver_x < ($part_lx + $part_ux) / 2}]

  # far side: the pins across the partition from the driver
  set far {}
  set far_y 0
  foreach term $terms {
    if {$term eq $driver} continue
    lassign [pin_xy $term] x y
    if {($x < ($part_lx + $part_ux) / 2) != $driver_west} {
      lappend far $term
      incr far_y $y
    }
  }
  if {[llength $far] == 0} continue
  set far_y [expr {$far_y / [llength $far]}]
  set channel_y [expr {int(($driver_y + $far_y) / 2 < ($part_ly + $part_uy) / 2 ? $south_y : $north_y)}]
  set west_x [expr {$part_lx - 3000}]
  set east_x [expr {[$strip_box xMin] + 500}]
  set near_x [expr {$driver_west ? $west_x : $east_x}]
  set far_x [expr {$driver_west ? $east_x : $west_x}]

  # path: along the driver's side to the channel, through it, and back
  set corners [list [list $near_x $driver_y] [list $near_x $channel_y] \
    [list $far_x $channel_y] [list $far_x $far_y]]
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(2, int(ceil(double($length) / $repeater_spacing)) + 1)}]

  set name [$net getName]
  set input_net $net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / ($count - 1)}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from x y
      lassign $to to_x to_y
      set leg [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$distance <= $leg} {
        set x [expr {$x + ($to_x > $x ? $distance : ($to_x < $x ? -$distance : 0))}]
        set y [expr {$y + ($to_y > $y ? $distance : ($to_y < $y ? -$distance : 0))}]
        break
      }
      set distance [expr {$distance - $leg}]
      lassign $to x y
    }
    # An earlier stage may have split a net of this name already.
    set suffix $index
    while {[$block findInst ${name}_around_$suffix] ne "NULL" || [$block findNet ${name}_around_${suffix}_net] ne "NULL"} {
      incr suffix $count
    }
    set buffer [odb::dbInst_create $block $channel_master ${name}_around_$suffix]
    set output_net [odb::dbNet_create $block ${name}_around_${suffix}_net]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {$x >= [$strip_box xMin]} {
      $strip addInst $buffer
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
  }
  foreach term $far {
    $term connect $input_net
  }
  incr split
}
utl::info FLW 929 "[llength $crossing] nets across the partition before global route, $split routed around it through a channel."
