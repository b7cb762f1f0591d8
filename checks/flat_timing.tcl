set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set spef $::env(FLAT_SPEF)

# LIBRARIES
# One corner a session: the cells of that corner, and the SRAMs' typical views.
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design ore

# CLOCKS
# Netlists without parasitics are taken as those of synthesis, so the clocks
# stay ideal. With parasitics the constraints propagate the clocks once they
# are told that the tree is built, as in sign-off.
if {$spef eq "none"} {
  set parasitics "none, clocks ideal"
} else {
  set ::clock_tree_built 1
  set parasitics "$spef, clocks propagated"
}

# CONSTRAINTS
# The hand-off constraints of the mode, as sign-off reads them.
source $::env(FLAT_SDC)

# The hand-off constraints derate only the top's SRAMs. The partition's
# buffer SRAMs have a typical view only too, and its own constraints give
# them the same doubled derate and 10% on their checks; without it their
# hold requirement read 50 ps here against 55 ps at the partition's sign-off.
set partition_srams [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $partition_srams] == 0} {
  error "no library cell fakeram7_64x256 for the partition's buffer SRAMs"
}
set_timing_derate -early -cell_delay 0.90 $partition_srams
set_timing_derate -late -cell_delay 1.10 $partition_srams
set_timing_derate -early -cell_check 1.10 $partition_srams
set_timing_derate -late -cell_check 1.10 $partition_srams

# The hand-off constraints leave the clock ports' drivers to the chip. Here
# they get the block's own, as in sign-off. Drivers and loads on the ports
# are timed only when the parasitics are read after this.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core pclk}]

# PARASITICS
# One SPEF of the whole design, the partition's stitched into the top's at
# its pins. OpenSTA keeps one parasitic network for each flat net, and read
# once more, the top's SPEF replaced the stitched network of every boundary
# net by the top's side alone. The partition's loads on them then had no
# wire delay, and hold slack at its SRAMs' write data read 14.8 ps low at
# the fast corner.
if {$spef ne "none" && ![read_spef $spef]} {
  error "read_spef failed on $spef"
}

# RESULTS
proc slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return "none"
  }
  format %.1f $value
}

# Every driver with a load must have parasitics. A port that drives nothing,
# such as an input the RTL leaves unused, has none to annotate.
set unannotated 0
if {$spef ne "none"} {
  report_parasitic_annotation -report_unannotated > $out_dir/unannotated.txt
  set channel [open $out_dir/unannotated.txt]
  set annotation [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
  if {$start < 0} {
    error "report_parasitic_annotation gave no list of unannotated drivers"
  }
  foreach line [lrange $annotation [expr {$start + 1}] end] {
    if {![string match " *" $line]} break
    set driver [sta::find_pin [string trim $line]]
    if {$driver eq "NULL"} {
      incr unannotated
      continue
    }
    set net [$driver net]
    set others 1
    if {$net eq "NULL"} {
      # A leaf pin with no net, such as a clock tree's dummy load, drives
      # nothing.
      set term [$driver term]
      if {$term eq "NULL"} continue
      set net [$term net]
      set others 0
    }
    set count 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      $pins next
      incr count
    }
    $pins finish
    if {$count > $others} {
      incr unannotated
    }
  }
}

# A driver whose network misses some of its loads, as on a net that crosses
# the partition's boundary with one side only, is partially annotated.
set partial 0
if {$spef ne "none"} {
  set line [lsearch -inline -regexp $annotation {^Found \d+ partially unannotated drivers}]
  if {$line eq ""} {
    error "report_parasitic_annotation gave no count of partially annotated drivers"
  }
  set partial [lindex $line 1]
}

check_setup -verbose > $out_dir/check_setup.txt
set channel [open $out_dir/check_setup.txt]
set setup_warnings [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
close $channel

set channel [open $out_dir/summary.txt w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel [list parasitics $parasitics]
puts $channel "unannotated $unannotated"
puts $channel "partially_annotated $partial"
puts $channel "check_setup $setup_warnings"
puts $channel "setup_wns [slack [worst_slack -max]]"
puts $channel "setup_tns [slack [total_negative_slack -max]]"
puts $channel "setup_failing [sta::endpoint_violation_count max]"
puts $channel "hold_wns [slack [worst_slack -min]]"
puts $channel "hold_tns [slack [total_negative_slack -min]]"
puts $channel "hold_failing [sta::endpoint_violation_count min]"
close $channel

# The worst path over every path group, reported in full to its endpoint.
foreach {check side} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$worst eq ""} {
    set channel [open $out_dir/${check}_path.txt w]
    puts $channel "No $check paths."
    close $channel
  } else {
    report_checks -path_delay $side -to [$worst pin] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out_dir/${check}_path.txt
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $out_dir/hold_endpoints.txt
