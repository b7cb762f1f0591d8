# POST-ROUTE ECO
# The last setup misses are repaired on the routed database, timed on its own
# extraction at each corner, by threshold-voltage swaps only. A swap keeps
# the cell's outline and pins, so no wire moves and no net is routed again.
# A full detailed route of the block after a few new cells cost as long as
# the first one, and left the routed block with violations everywhere.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ORE_SDC)
set_propagated_clock [all_clocks]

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
extract
lassign [slacks] setup_before hold_before
utl::info FLW 951 [format "Before the ECO: setup %.1f ps, hold %.1f ps." $setup_before $hold_before]

if {$setup_before >= $::env(ECO_SETUP_MARGIN)} {
  utl::info FLW 955 "No ECO: setup is met with its margin."
  exit
}

# SWAPS
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Each cell on a failing path moves to the next faster threshold voltage,
# the worst path first, until setup meets its margin or nothing is left to
# swap. The resizer's own swap move stops in the global router's callbacks
# on a routed database that was read back, so the swaps are made here.
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin -sort_by_slack]
  if {[llength $ends] == 0} break
  set moves 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver]} continue
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set library_cell [$inst liberty_cell]
      if {$library_cell eq "NULL"} continue
      set cell [$library_cell name]
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $cell -> base flavor]} continue
      set target [expr {$flavor eq "R" ? "${base}_L" : "${base}_SL"}]
      if {[get_lib_cells */$target] eq ""} continue
      replace_cell [get_full_name $inst] [lindex [get_lib_cells */$target] 0]
      incr moves
    }
  }
  utl::info FLW 958 "ECO round $round: $moves swaps on [llength $ends] paths."
  if {$moves == 0} break
}

set swapped 0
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
  incr swapped
}

extract
lassign [slacks] setup_after hold_after
utl::info FLW 954 [format "After the ECO: %d cells swapped, setup %.1f ps, hold %.1f ps." \
  $swapped $setup_after $hold_after]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
