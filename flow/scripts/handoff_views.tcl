# HAND-OFF TIMING VIEW
# One mode and one corner a session, from the routed top and its extraction.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set handoff_dir $::env(HANDOFF_DIR)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read, so the extraction comes
# first. Read before it, the budgets of closure pass 4 counted from
# u_dispatch/head_data[0] where sign-off took u_csr/counters[215]. The
# constraints' port loads are timed only once the extraction is read again.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::handoff_views 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ore.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Scan shift is handed off as constraints only.
if {$::env(VIEW_LIBERTY)} {
  write_timing_model -library_name ore_${mode}_$corner $handoff_dir/ore_${mode}_$corner.lib
}

# MODE CONSTRAINTS
# Written once a mode, at the slow corner, with the port budgets resolved.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff_dir/ore.$mode.sdc
}
