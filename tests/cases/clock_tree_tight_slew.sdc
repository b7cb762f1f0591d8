# The partition's functional constraints with a clock-path slew limit of 5 ps,
# which no clock tree in this kit meets. The clock tree check must fail on it.
source constraints/ore_lanes.func.sdc
set_max_transition -clock_path 5 [all_clocks]
