# HOLD DELAY CELLS
# The repairs after global route pad hold with the HB cells too (post_cts.tcl).
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# PARTITION: BEFORE GLOBAL ROUTE
# Cells over the SRAMs move off before each legalization.
source [file join [file dirname [info script]] evict_cells.tcl]

# SLEW REPAIR BEFORE GLOBAL ROUTE
# The routed partition missed the slew limit on 16 pins: the test_mode port
# net (336 ps, held by case analysis in the flow), a 151 um wire from one
# AND2x2 to its single load (368 ps), which the placement's estimate had
# passed, and a 62-load enable net (325 ps) whose driver was already the
# strongest threshold voltage. So the repair here also splits nets of more
# than 48 loads and buffers wires longer than 140 um. (Bounds of 32 loads and
# 100 um added 1,966 buffers on 1,581 nets and left global route with
# overflow.) The fanout bound is the flow's own and stays for the repairs
# after global route.
source [file join [file dirname [info script]] constant_nets.tcl]
set_max_fanout 48 [current_design]
::ore_repair_constant_nets -max_wire_length 140

# CLOCK NET RULES
# The tree's 92 root and branch nets carry double-spacing rules. After the
# repairs of this stage (about 2,400 cells added, about 2,200 of them hold
# buffers) the incremental route could not clear its congestion: it took
# the rules off one clock net after another for over two hours and stopped
# with GRT-0232. The same placement routed without overflow once the rules
# were off, so they are taken off here, as at the top.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 941 "Non-default rules taken off $released nets."

# LAYER ADJUSTMENT
# The platform takes 25% off every routing layer. With the lane's hole over
# a held extent (trial L12) the first route ended with 94 overflow after
# its 30 extra iterations; with 15% off M2 to M7 and no nets ranked by
# slack (GRT_VARS in flow/Makefile) it ended with none after 11.
set_global_routing_layer_adjustment M2-M7 0.15
