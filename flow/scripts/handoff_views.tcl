# HAND-OFF CONSTRAINTS
# One mode and one corner a session, from the routed top and its extraction.
# The Liberty views are written from both final netlists with these
# constraints (handoff_liberty.tcl).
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

# MODE CONSTRAINTS
# Written once a mode and corner, with the port budgets resolved at that
# corner, as sign-off resolves them in each corner's session. The register
# nearest the mean clock arrival differs between corners: in closure pass 8
# the one chosen at the slow corner, u_merge/g_row[26].g_slot[2].slot_tag[9]
# behind a slot clock gate, lay about 10 ps before the mean at the fast
# corner (sign-off took u_csr/counters[177] there), and flat timing with that
# one SDC missed hold at the fast corner by 7.0 ps at prd_ready.
write_sdc -no_timestamp $handoff_dir/ore.$mode.$corner.sdc
