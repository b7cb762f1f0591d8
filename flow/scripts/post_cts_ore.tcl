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
