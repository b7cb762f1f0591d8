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

# The routed partition is timed on its extraction, earlier stages on
# placement estimates, with the clock propagated once the tree is built. The
# port budgets' reference register is chosen from clock arrivals as the
# constraints are read, so the wires are loaded before them, and again after
# the clocks are set up.
proc load_wires {source_stage} {
  if {$source_stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    estimate_parasitics -placement
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
load_wires $source_stage

set ::clock_tree_built [expr {$source_stage ne "3_place"}]
read_sdc $::env(ORE_SDC)
set_clock_latency -source 0 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
load_wires $source_stage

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

# SUPPLY PINS IN SEGMENTS
# The partition's supply pins are its M7 straps, each the full height of the
# block. The top's drop analysis feeds an instance's current into each pin
# shape at the shape's middle, so the whole partition's current entered the
# top's grid along one line across its middle (21% of VDD_SW at the closure
# pass, against 0.3% with the current spread). The current of the cells under
# a strap enters it along its length, so each strap is written as abutting
# pieces of ABSTRACT_PIN_SEGMENT um; their union is the strap.
set segment [expr {$::env(ABSTRACT_PIN_SEGMENT) * 1.0}]
set split {}
set pin {}
set pieces 0
foreach line $kept {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
    set pin {}
  }
  if {$pin in {VDD VSS} && [lindex $words 0] eq "RECT" && [llength $words] == 6} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
    set vertical [expr {($y1 - $y0) >= ($x1 - $x0)}]
    set start [expr {$vertical ? $y0 : $x0}]
    set end [expr {$vertical ? $y1 : $x1}]
    for {set at $start} {$at < $end - 1e-6} {set at $next} {
      set next [expr {min($at + $segment, $end)}]
      if {$vertical} {
        lappend split [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $at $x1 $next]
      } else {
        lappend split [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $at $y0 $next $y1]
      }
      incr pieces
    }
    continue
  }
  lappend split $line
}
if {$pieces == 0} {
  utl::error FLW 943 "No supply pin shape in $lef_file."
}

set output [open $lef_file w]
puts -nonewline $output [join $split "\n"]
close $output
utl::info FLW 942 "Obstructions on $layers layers written as the partition's outline, supply pins in $pieces pieces."
