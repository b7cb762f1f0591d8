# POST-ROUTE ECO
# The last setup and hold misses are repaired on the routed database, timed
# on its own extraction at each corner. Cells that were placed stay where
# they are, only new and resized cells are legalized, and only the nets whose
# pins changed or moved are routed again.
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
extract
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 951 [format "Before the ECO: setup %.1f ps, hold %.1f ps." \
  [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# A clean database is written back unchanged: a detailed route of the whole
# block costs several minutes even for a few nets.
set margin_setup [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set margin_hold [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]
if {$setup_before >= $margin_setup && $hold_before >= $margin_hold} {
  utl::info FLW 955 "No ECO: setup and hold are met with their margins."
  exit
}

# REPAIR
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# New and resized cells are legalized, the rest stay locked.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
utl::info FLW 952 "[llength $changed] cells new or resized."

if {[llength $changed] > 0} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 953 "[dict size $nets] nets routed again."
  global_route -end_incremental

  # ROUTE
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose

  extract
  utl::info FLW 954 [format "After the ECO: setup %.1f ps, hold %.1f ps." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
