# EARLY CLOCK GATES
# The tree builder balances the branches behind clock gates coarsely. In
# closure pass 4 the slot gates of four merge table rows (10, 14, 21 and 31,
# slot 0) hung on a leaf that the builder had given no delay buffer, while
# the other rows' leaves had one, so their 64 tag registers were clocked 47 to
# 55 ps before the mean of the port registers (limit 46.9 ps), where the
# other gates' registers were within 18 ps of it. A gate whose registers
# arrive more than CLOCK_GATE_EARLY ps before those of the median gate gets a
# delay buffer in front of its clock pin, up to three, measured on the placed
# tree after each round. The median of the gates is the reference because
# the placed estimate puts the gated branches as a whole 40 to 70 ps earlier
# against the other registers than the routed tree does, while a missing
# buffer stage shows in both (40 ps routed, 45 ps placed).
set block [ord::get_db_block]
set early $::env(CLOCK_GATE_EARLY)
set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

set ::clock_tree_built 1
read_sdc $::env(ORE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [$master getName]]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gate_registers $inst]
    if {[llength $registers] > 0} {
      lappend gates [list $inst $registers]
    }
  }
}

set inserted 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set clock_of [dict create]
  set means [dict create]
  foreach clock [all_clocks] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      dict set clock_of [get_full_name $pin] [get_name $clock]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    dict set means [get_name $clock] [expr {$sum / max($count, 1)}]
  }

  set offsets {}
  foreach entry $gates {
    lassign $entry gate registers
    set gate_sum 0.0
    set gate_count 0
    set clock ""
    foreach name $registers {
      set pin [get_pins $name]
      if {$clock eq "" && [dict exists $clock_of [get_full_name $pin]]} {
        set clock [dict get $clock_of [get_full_name $pin]]
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set gate_sum [expr {$gate_sum + $arrival}]
      incr gate_count
    }
    if {$gate_count == 0 || $clock eq ""} continue
    lappend offsets [list $gate $gate_count [expr {$gate_sum / $gate_count - [dict get $means $clock]}]]
  }
  if {[llength $offsets] == 0} break
  set sorted [lsort -real -index 2 $offsets]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 2]

  set late_enough {}
  foreach entry $offsets {
    lassign $entry gate gate_count offset
    if {$offset >= $median - $early} continue

    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_gate_delay_$inserted]
    set output [odb::dbNet_create $block clknet_gate_delay_$inserted]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 946 [format "%s: %d registers %.1f ps before the median gate (%.1f ps), delay buffer %s." \
      [$gate getName] $gate_count [expr {$median - $offset}] $median [$buffer getName]]
    incr inserted
    lappend late_enough $gate
  }
  if {[llength $late_enough] == 0} break
}
global_connect
utl::info FLW 947 "$inserted delay buffers in front of early clock gates."
