# PARTITION VIEWS
# One corner a session: with several loaded, the fast view takes the slow
# clock to output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set source_stage $::env(ABSTRACT_SOURCE)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$source_stage.odb

# The views leave out the clock port's driver, which write_timing_model would
# count into every arc.
set ::partition_views 1
set ::clock_tree_built [expr {$source_stage ne "3_place"}]
read_sdc $::env(ORE_SDC)
set_clock_latency -source 0 [all_clocks]

# The placed partition is timed on estimates, the routed one on its
# extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source_stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
