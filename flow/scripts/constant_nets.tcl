# NETS UNDER CASE ANALYSIS
# The flow times the functional mode, where test_mode is held low. Repair
# skips a net whose value the case analysis fixes, so the test_mode port net
# and the nets behind its first gates kept their placement's wires and
# drivers, and missed the slew limit by up to 607 ps at sign-off, which
# checks every mode. The case is lifted for one repair of slew and load
# before global route, and set again for the rest of the flow.
proc ::ore_repair_constant_nets {args} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$args
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement
  check_placement -verbose
}
