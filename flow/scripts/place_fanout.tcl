# FAN-OUT BOUND FOR PLACEMENT REPAIR
# Timing-driven global placement keeps none of its buffering (GPL_KEEP_OVERFLOW
# is 0), which in release 1.0 left 4,609 buffers at the top and 3,459 in the
# partition, most of them chasing scan_en at the functional period. The repair
# after placement then builds the trees of the wide nets to this bound,
# scan_en's among them, which the timing repair after the tree could not:
# without the bound that repair left scan_en's SE pins 99 ps short.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]

# SCAN ENABLE TREE
# The functional modes hold scan_en by case analysis, and the repair leaves a
# constant net alone, which left the partition's SE pins on one unbuffered net
# (160 ns of slew). The repair of this step builds its tree with the case
# analysis lifted. The next step reads the constraints again.
unset_case_analysis [get_ports scan_en]
