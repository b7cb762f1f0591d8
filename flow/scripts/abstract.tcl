# PARTITION VIEWS
# One corner a session: with several loaded, the fast view takes the slow
# clock to output and hides hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set source_stage $::env(ABSTRACT_SOURCE)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$source_stage.odb

# The views leave out the clock port's driver, which write_timing_model would
# count into every arc.
set ::partition_views 1
set ::clock_tree_built [expr {$source_stage ne "3_place"}]
read_sdc $::env(ORE_SDC)
set_clock_latency -source 0 [all_clocks]

# The routed partition is timed on its extraction, earlier stages on
# placement estimates, with the clock propagated once the tree is built.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$source_stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# The bloated obstructions follow what the stage occupies, so the placed and
# the routed views differed near the south edge, and the top kept the placed
# one. Every layer's obstruction is written as the whole outline instead.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "     RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set input [open $lef_file r]
set lines [split [read $input] "\n"]
close $input
set kept {}
set layers 0
set in_obstruction 0
foreach line $lines {
  set word [lindex [regexp -all -inline {\S+} $line] 0]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && $word eq "LAYER"} {
    lappend kept $line $outline
    incr layers
    continue
  } elseif {$in_obstruction} {
    continue
  }
  lappend kept $line
}
if {$layers == 0} {
  utl::error FLW 941 "No obstructions in $lef_file."
}
set output [open $lef_file w]
puts -nonewline $output [join $kept "\n"]
close $output
utl::info FLW 942 "Obstructions on $layers layers written as the partition's outline."
