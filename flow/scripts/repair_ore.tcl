# REPAIR IN TWO STEPS
# Hold repair legalizes inside the resizer, with the placer's default reach
# and without the hooks above, so setup repair's buffers over the partition
# stopped it (DPL-0036). Setup is repaired first, its cells are moved and
# legalized through the hooks, and hold is repaired after.
if {[info commands ::ore_repair_timing] eq ""} {
  rename ::repair_timing ::ore_repair_timing
  proc ::repair_timing {args} {
    if {"-setup" in $args || "-hold" in $args || "-recover_power" in $args} {
      return [::ore_repair_timing {*}$args]
    }
    ::ore_repair_timing -setup {*}$args
    ::detailed_placement
    ::ore_repair_timing -hold {*}$args
  }
}
