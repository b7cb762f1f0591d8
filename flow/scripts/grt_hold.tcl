# HOLD REPAIR AFTER GLOBAL ROUTE, WITH ITS OWN SETUP MARGIN
# The flow's repair after global route keeps SETUP_SLACK_MARGIN (40 ps in
# the partition) for the extracted wires, and holds its hold repair to the
# same margin. In this release's second partition trial that left the
# lane inputs' hold at +0.8 ps on the global route's estimate (margin
# 10 ps), and routed it read -5.8 ps at west_tags[3], whose setup slack
# stood far above 0. Hold is repaired once more here to HOLD_SLACK_MARGIN,
# with GRT_HOLD_SETUP_MARGIN ps of setup kept; the ECO on the routed
# database recovers setup by swaps.
estimate_parasitics -global_routing

# SCAN HOPS
source [file join [file dirname [info script]] scan_hops.tcl]
global_route -start_incremental
::ore_isolate_scan_hops grt_scan_hop $::env(HOLD_SLACK_MARGIN)
::ore_isolate_hold_data grt_hold_input $::env(HOLD_SLACK_MARGIN)
source [file join [file dirname [info script]] hold_paths.tcl]
::ore_isolate_hold_paths grt_hold_path $::env(HOLD_SLACK_MARGIN)
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(GRT_HOLD_SETUP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# SLEW AND SETUP AFTER HOLD REPAIR
# Hold repair puts its delay cells midway along the nets it pads, and some
# lane input nets run 70 um from the west edge to their registers. In trial
# L8 one HB4xp67 on lane_tags[87] drove 33 fF at 785 ps of slew, and once
# the incremental route had taken the new nets the partition read -525.2 ps
# of setup against -0.6 ps at the end of the flow's repair. Slew and load
# are repaired again, which on that database brought setup back to
# -136.8 ps with hold unchanged (-12.0 ps), then setup is repaired to the
# margin that hold keeps and hold once more.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_HOLD_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(GRT_HOLD_SETUP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The last hold repair breaks the slew of the nets it pads again. On L8's
# database at the end of this stage, one more slew and load repair (33
# buffers in 19 nets) took setup from -335.9 ps to -130.5 ps, hold unchanged.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
