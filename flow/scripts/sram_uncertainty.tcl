# SRAM CLOCK PIN UNCERTAINTY
# Sets the hold and setup uncertainty at every SRAM clock pin from
# SRAM_HOLD_UNCERTAINTY and SRAM_SETUP_UNCERTAINTY (ps), where the first is
# set. A pin's uncertainty replaces the clock's at that pin for both checks,
# so the setup value must be given with the hold value: given the hold value
# alone, the partition's repairs after the tree and global route in closure
# pass 6 timed setup at the SRAMs without the constraints' 28 ps, and the
# ECO read +5.6 ps where sign-off read -12.2 ps at two write-data inputs.
proc ::ore_sram_uncertainty {} {
  if {![info exists ::env(SRAM_HOLD_UNCERTAINTY)] || $::env(SRAM_HOLD_UNCERTAINTY) eq ""} {
    return
  }
  if {![info exists ::env(SRAM_SETUP_UNCERTAINTY)] || $::env(SRAM_SETUP_UNCERTAINTY) eq ""} {
    utl::error FLW 977 "SRAM_HOLD_UNCERTAINTY is set without SRAM_SETUP_UNCERTAINTY."
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst findITerm clk] eq "NULL"} continue
    lappend pins [sta::find_pin [$inst getName]/clk]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 975 "SRAM_HOLD_UNCERTAINTY is set but no SRAM clock pin was found."
  }
  set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
  set_clock_uncertainty -setup $::env(SRAM_SETUP_UNCERTAINTY) $pins
  utl::info FLW 976 "Uncertainty at [llength $pins] SRAM clock pins: hold $::env(SRAM_HOLD_UNCERTAINTY) ps, setup $::env(SRAM_SETUP_UNCERTAINTY) ps."
}
