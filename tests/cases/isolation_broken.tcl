read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set lanes [$block findInst u_lanes]
set dbu [$block getDbUnitsPerMicron]

# The clamp on a partition output is the one cell its net reaches.
proc clamp_on {lanes pin} {
  set net [[$lanes findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $lanes} {
      return [$iterm getInst]
    }
  }
  error "u_lanes/$pin reaches no cell"
}

# MOVED CLAMP
# The clamp of obj_tvalid goes 20 um west, out of the always-on strip.
set moved [clamp_on $lanes obj_tvalid]
set box [$moved getBBox]
$moved setLocation [expr {[$box xMin] - 20 * $dbu}] [$box yMin]

# BYPASSED CLAMP
# The partition drives the clamped net of beat_credit[0] itself, and the
# clamp's output is left open.
set pin [$lanes findITerm {beat_credit[0]}]
set bypassed [clamp_on $lanes {beat_credit[0]}]
foreach iterm [$bypassed getITerms] {
  if {[$iterm isOutputSignal]} {
    set clamped_net [$iterm getNet]
    $iterm disconnect
  }
}
$pin disconnect
$pin connect $clamped_net

write_db $::env(CHECK_ODB)

set channel [open $::env(CLAMP_NAMES) w]
puts $channel "moved [string map {\\ ""} [$moved getName]]"
puts $channel "bypassed [string map {\\ ""} [$bypassed getName]]"
close $channel
