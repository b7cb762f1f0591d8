set block [ord::get_db_block]

# PARTITION CLOCK
# The gate stands beside the partition's clock pin, which is 100 um east of
# the clock port. An ICGx1 beside the port drove that wire with 230 ps of cell
# and 94 ps of wire delay at the slow corner, so the partition's registers
# were clocked 170 ps after the top's and the top's paths into it took 6,710
# hold buffers. Beside the pin and four times as strong, the gate puts the
# partition's registers level with the top's.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach entry $::partition_clock_gates {
  lassign $entry inst_name net_name
  set gate [$block findInst $inst_name]
  [$gate findITerm CLK] connect [$block findNet $net_name]
  $gate swapMaster $gate_master
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      $gate setLocation [expr {$pin_x - [$gate_master getWidth] / 2}] [expr {$pin_y + 1000}]
      $gate setPlacementStatus PLACED
    }
  }
  utl::info FLW 927 "$inst_name/CLK on the root net $net_name, at [$gate getLocation]."
}

# LEAF BUFFERS
# The builder leaves each leaf buffer at the branch point of its cluster, at
# one corner of its registers. The merge table's gated leaves spread over up
# to 70 um from their buffers, and the routed top read 402 of 10,063 clock
# pins over 60 ps of slew at the typical corner (worst 157.2 ps, trial L6).
# Each leaf buffer moves to the median of its registers, and a leaf whose
# registers span more than CLOCK_LEAF_SPAN um (half perimeter) is split along
# its longer side, the far half taking a copy of the buffer on the same input
# net. The builder's dummy loads stay where they are.
proc ::ore_leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { return {} }
    lappend loads $iterm
  }
  return $loads
}

proc ::ore_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc ::ore_place_leaf {buffer loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {[::ore_median $xs] - [$master getWidth] / 2}] \
    [expr {[::ore_median $ys] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

proc ::ore_split_leaf {buffer net span} {
  set loads [::ore_leaf_loads $net]
  if {[llength $loads] == 0} return
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 4 || $width + $height <= $span} {
    ::ore_place_leaf $buffer $loads
    return
  }

  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set block [ord::get_db_block]
  incr ::ore_leaf_copies
  set name "[$buffer getName]_split$::ore_leaf_copies"
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
    }
  }
  foreach point [lrange $points $half end] {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  ::ore_split_leaf $buffer $net $span
  ::ore_split_leaf $copy $copy_net $span
}

set ::ore_leaf_copies 0
set leaf_span [expr {round($::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[llength [::ore_leaf_loads [$output getNet]]] == 0} continue
  ::ore_split_leaf $inst [$output getNet] $leaf_span
  incr leaves
}
global_connect
detailed_placement -max_displacement {2000 400}
utl::info FLW 976 "$leaves leaf buffers placed at their registers, $::ore_leaf_copies copies for leaves over $::env(CLOCK_LEAF_SPAN) um."

# STRIP CLOCK
source [file join [file dirname [info script]] strip_clock.tcl]

# EARLY CLOCK GATES
source [file join [file dirname [info script]] clock_gate_balance.tcl]

# FAR REGISTERS, SRAM CLOCK PINS AND TIMING REPAIR
source [file join [file dirname [info script]] post_cts.tcl]

# The index SRAMs' clock pins stand at their north-east and north-west
# corners, in the top row of the 10 um channels between them, where an M5
# strap ends 3 um short of the row. Their BUFx24s there read the worst static
# drop of the block (14.1 mV on VDD_AON and 14.3 mV on VSS, against 12.6, in
# run Closure pass 2), 5 to 9 mV more than rows 8 um further south. Each is
# moved 8 um south, where straps on both sides reach its row; the detailed
# placement below legalizes it.
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y - 8000}]
}

# NETS ACROSS THE PARTITION
# Repair adds repeaters that can leave a net with pins on both sides of the
# partition again. Such a net may already have been split after placement,
# so the repeaters of that stage and their nets are renamed first, to keep
# the names of this stage's free.
foreach inst [$block getInsts] {
  if {[string match *_around_* [$inst getName]]} {
    $inst rename "[$inst getName]_placed"
  }
}
foreach net [$block getNets] {
  if {[string match *_around_* [$net getName]]} {
    $net rename "[$net getName]_placed_net"
  }
}
source [file join [file dirname [info script]] channel_buffers.tcl]
detailed_placement -max_displacement {2000 400}
check_placement -verbose
