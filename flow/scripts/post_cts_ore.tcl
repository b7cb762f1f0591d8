set block [ord::get_db_block]

# PARTITION CLOCK
foreach entry $::partition_clock_gates {
  lassign $entry inst_name net_name
  [[$block findInst $inst_name] findITerm CLK] connect [$block findNet $net_name]
  utl::info FLW 927 "$inst_name/CLK on the root net $net_name."
}

# SRAM CLOCK PINS AND TIMING REPAIR
source [file join [file dirname [info script]] post_cts.tcl]
