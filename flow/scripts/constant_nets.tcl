# NETS UNDER CASE ANALYSIS
# The flow times the functional mode, where test_mode and scan_en are held
# low. Repair skips a net whose value the case analysis fixes, so the test
# nets kept their placement's wires and drivers. The test_mode port net and
# the nets behind its first gates missed the slew limit by up to 607 ps at
# sign-off, which checks every mode, and in trial L6 scan_en read 409 ps at
# the merge unit's clock gate test enables and 339 ps at the lanes' residue
# SE pins at global route (limit 320). Every repair of slew and load in this
# stage therefore runs with both cases lifted, and they are set again after
# it, also when it fails.
if {[info commands ::ore_repair_design] eq ""} {
  rename ::repair_design ::ore_repair_design
  proc ::repair_design {args} {
    set ports [get_ports {test_mode scan_en}]
    unset_case_analysis $ports
    catch {::ore_repair_design {*}$args} result options
    set_case_analysis 0 $ports
    return -options $options $result
  }
}

# REPAIR BEFORE GLOBAL ROUTE
proc ::ore_repair_constant_nets {args} {
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$args
  detailed_placement
  check_placement -verbose
}
