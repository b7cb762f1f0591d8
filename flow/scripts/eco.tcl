# POST-ROUTE ECO: CHOICE OF SWAPS
# The last setup misses and slew misses are repaired on the routed database,
# timed on its own extraction at each corner, by threshold-voltage swaps
# only. A swap keeps the cell's outline and pins, so no wire moves and no net
# is routed again. A full detailed route of the block after a few new cells
# cost as long as the first one, and left the routed block with violations
# everywhere.
# Extraction drops the router's patches from the database in memory. This
# session therefore only chooses the swaps and writes them to eco_swaps.tsv;
# eco_apply.tcl makes them in a session of its own on the routed database as
# the router left it. Written from this session, the top's database lost its
# patches, and the rule check found 34,028 violations where the router had
# left one. The session reads the router's own output (5_3_fillcell.odb), so
# that a rerun of this stage starts from the same database.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# EXTRACTION
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
  }
}
proc slacks {} {
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# CONSTRAINTS ON THE EXTRACTED WIRES
# The constraints take the clock's mean arrival as they are read, so the
# wires are extracted first, as at sign-off. In trial L6 the constraints read
# before the wires gave pd_tid[3] to skid_valid +20.61 ps here, where
# sign-off read -1.84 ps.
extract
set ::clock_tree_built 1
read_sdc $::env(ORE_SDC)
set_propagated_clock [all_clocks]
lassign [slacks] setup_before hold_before
utl::info FLW 951 [format "Before the ECO: setup %.1f ps, hold %.1f ps." $setup_before $hold_before]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Cells of the clock tree keep their threshold voltage: a path's pins can
# include the clock network of its reference pin, and in this release's
# third partition trial the hold round slowed the tree's own buffers
# (clkbuf_0_clk_core and below), which moved hold from -5.7 to -16.2 ps and
# setup at one point to -847 ps.
proc on_clock_network {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL"} { return 1 }
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  set name [$db_inst getName]
  expr {[string match {*clkbuf_*} $name] || [string match {*delaybuf_*} $name]}
}

# The next faster threshold voltage of an instance's cell, or nothing.
proc faster {inst} {
  if {[on_clock_network $inst]} { return "" }
  set library_cell [$inst liberty_cell]
  if {$library_cell eq "NULL"} { return "" }
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} [$library_cell name] -> base flavor]} { return "" }
  set target [expr {$flavor eq "R" ? "${base}_L" : "${base}_SL"}]
  return [lindex [get_lib_cells -quiet */$target] 0]
}

# SETUP SWAPS
# Each cell on a failing path moves to the next faster threshold voltage,
# the worst path first, until setup meets its margin or nothing is left to
# swap. The resizer's own swap move stops in the global router's callbacks
# on a routed database that was read back, so the swaps are made here.
set margin $::env(ECO_SETUP_MARGIN)
if {$setup_before < $::env(ECO_SETUP_MARGIN)} {
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin -sort_by_slack]
    if {[llength $ends] == 0} break
    set names {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
          dict set names [get_full_name [$pin instance]] [$pin instance]
        }
      }
    }
    set moves 0
    dict for {name inst} $names {
      set target [faster $inst]
      if {$target eq ""} continue
      replace_cell $inst $target
      incr moves
    }
    utl::info FLW 958 "ECO round $round: $moves swaps on [llength $ends] paths."
    if {$moves == 0} break
  }
} else {
  utl::info FLW 955 "No setup swaps: setup is met with its margin."
}

# SLEW SWAPS
# A pin over ECO_SLEW_LIMIT (ps, below the Liberty limit by a margin for the
# extraction's spread) has the driver of its net moved to the next faster
# threshold voltage, which drives harder with the same outline. Nets under
# case analysis are checked too, since the limit holds in every mode.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
proc slew_violators {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  lsort -unique $pins
}
for {set round 0} {$round < 3} {incr round} {
  set moves 0
  set pins [slew_violators]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$driver instance]
      set target [faster $inst]
      if {$target eq ""} continue
      replace_cell $inst $target
      incr moves
    }
  }
  utl::info FLW 959 "Slew round $round: [llength $pins] pins over $::env(ECO_SLEW_LIMIT) ps, $moves drivers swapped."
  if {$moves == 0} break
}

# A swap that breaks hold is taken back: a faster register or gate on a
# short path (a scan hop) can miss hold where the setup path through it
# needed the speed. In the first closure pass with this stage, setup swaps
# left hold at -3.0 ps on two scan inputs.
for {set round 0} {$round < 3} {incr round} {
  lassign [slacks] setup_mid hold_mid
  if {$hold_mid >= 0 || $hold_mid >= $hold_before} break
  set failing {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL"} { dict set failing [get_full_name $inst] $inst }
    }
  }
  set restored 0
  dict for {name inst} $failing {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} continue
    set before [dict get $masters [$db_inst getName]]
    if {[$db_inst getMaster] eq $before} continue
    replace_cell $inst [lindex [get_lib_cells */[$before getName]] 0]
    incr restored
  }
  utl::info FLW 960 [format "Hold %.1f ps: %d swaps on failing hold paths taken back." $hold_mid $restored]
  if {$restored == 0} break
}

# HOLD SWAPS
# A hold miss left after the take-back is mended by moving combinational
# cells on its path to the next slower threshold voltage, which keeps the
# outline as the setup swaps do. A cell is slowed only while the worst setup
# path through its output keeps ECO_HOLD_SETUP_ROOM, and a round that costs
# setup below its margin is taken back whole. In the third closure pass one
# input path (prd_ready, through an SLVT port buffer and OR gate) kept
# -3.3 ps of hold at the fast corner.
proc slower {inst} {
  if {[on_clock_network $inst]} { return "" }
  set library_cell [$inst liberty_cell]
  if {$library_cell eq "NULL"} { return "" }
  if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} [$library_cell name] -> base flavor]} { return "" }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$library_cell name]]} { return "" }
  set target [expr {$flavor eq "SL" ? "${base}_L" : "${base}_R"}]
  return [lindex [get_lib_cells -quiet */$target] 0]
}
for {set round 0} {$round < 6} {incr round} {
  lassign [slacks] setup_now hold_now
  if {$hold_now >= $::env(ECO_HOLD_MARGIN)} break
  # The paths are listed before any swap, since a swap leaves them stale.
  set drivers {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -slack_max $::env(ECO_HOLD_MARGIN) -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        dict set drivers [get_full_name $pin] [list $pin [$pin instance]]
      }
    }
  }
  set slowed {}
  set refused 0
  dict for {pin_name objects} $drivers {
    lassign $objects pin inst
    set name [get_full_name $inst]
    if {[dict exists $slowed $name]} continue
    set target [slower $inst]
    if {$target eq ""} continue
    set setup_room [get_property $pin slack_max]
    if {$setup_room eq "" || $setup_room < $::env(ECO_HOLD_SETUP_ROOM)} continue
    set before [[$inst liberty_cell] name]
    replace_cell $inst $target
    # Each swap is checked on its own. In this release's second partition
    # trial one round of 58 swaps was taken back whole, its setup at
    # -1129 ps, and the lane inputs kept -5.8 ps of hold. A tolerance of
    # 1 ps: in closure pass 4 a round that moved setup by less than 0.1 ps,
    # already under its margin, was taken back whole.
    set setup_swap [lindex [slacks] 0]
    if {$setup_swap < min($setup_now, $::env(ECO_SETUP_MARGIN)) - 1.0} {
      replace_cell $inst [lindex [get_lib_cells */$before] 0]
      incr refused
      continue
    }
    dict set slowed $name $before
  }
  if {$refused > 0} {
    utl::info FLW 968 [format "Hold round %d: %d swaps cost setup and were taken back." $round $refused]
  }
  if {[dict size $slowed] == 0} break
  lassign [slacks] setup_next hold_next
  utl::info FLW 969 [format "Hold round %d: %d cells slowed, hold %.1f -> %.1f ps, setup %.1f ps." \
    $round [dict size $slowed] $hold_now $hold_next $setup_next]
}

# CHECK AND LIST
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 956 "The ECO added $name, which would need routing."
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} continue
  if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    utl::error FLW 957 "$name changed outline from [$before getName] to [$after getName]."
  }
  lappend swaps [list $name [$before getName] [$after getName]]
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 961 "The ECO removed cells."
}

extract
lassign [slacks] setup_after hold_after
utl::info FLW 954 [format "After the ECO: %d cells swapped, setup %.1f ps, hold %.1f ps, %d pins over %s ps." \
  [llength $swaps] $setup_after $hold_after [llength [slew_violators]] $::env(ECO_SLEW_LIMIT)]

set output [open $::env(RESULTS_DIR)/eco_swaps.tsv w]
puts $output "instance\tbefore\tafter"
foreach swap $swaps {
  puts $output [join $swap "\t"]
}
close $output
