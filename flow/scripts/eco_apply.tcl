# POST-ROUTE ECO: SWAPS MADE
# The swaps that eco.tcl chose are made on the router's database in a session
# with no extraction, so the router's patches stay, and the result is the
# routed database that the final stage reads. Each swap must keep the cell's
# outline, and each instance must still have the cell it had when the swap
# was chosen.
utl::set_metrics_stage "eco_apply__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set input [open $::env(RESULTS_DIR)/eco_swaps.tsv r]
set lines [split [string trim [read $input]] "\n"]
close $input
if {[lindex $lines 0] ne "instance\tbefore\tafter"} {
  utl::error FLW 962 "eco_swaps.tsv has no header."
}
set swapped 0
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "ECO swap: no instance $name."
  }
  if {[[$inst getMaster] getName] ne $before} {
    utl::error FLW 964 "ECO swap: $name is [[$inst getMaster] getName], not $before."
  }
  set master [$db findMaster $after]
  if {$master eq "NULL"} {
    utl::error FLW 965 "ECO swap: no cell $after."
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 966 "ECO swap: $before and $after differ in outline."
  }
  $inst swapMaster $master
  incr swapped
}
utl::info FLW 967 "$swapped swaps made on the routed database."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
