set view $::env(COMPARE_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $::env(COMPARE_DIR)

# PORTS BY INTERFACE
set interfaces {
  request {req_valid req_key[0] req_key[63] req_tag[15] req_ready}
  update {upd_valid upd_key[31] upd_way[1] upd_length[9] upd_ready}
  page_read {prd_ready prd_valid prd_page[31] prd_id[0]}
  page_data {pd_tvalid pd_tdata[0] pd_tdata[255] pd_tid[3] pd_tlast pd_tready}
  object_stream {obj_tready obj_tvalid obj_tdata[0] obj_tdata[255] obj_tkeep[31] obj_tuser[17] obj_tlast}
  apb {apb_psel apb_penable apb_paddr[0] apb_pwdata[31] apb_prdata[0] apb_pready apb_pslverr}
  power_control {pwr_sw_good pwr_sw_en}
}

# A difference above this fails the port. Both sides are timed without
# derates, as write_timing_model writes the view, so the differences are the
# view's own: scalar checks taken at one input transition, the wrapper's
# driver loaded by the pin's capacitance lumped where the netlist's drives
# the extracted net, output tables interpolated along the load axis, and the
# early view's output transitions taken from the latest path. We allow 8 ps, the hold uncertainty, because a larger error in
# the view would use up that margin at the chip's top.
set tolerance [expr {[info exists ::env(COMPARE_TOLERANCE)] ? $::env(COMPARE_TOLERANCE) : 8.0}]

# Figures of one port, as write_timing_model forms them: the setup and hold
# requirements of an input before and after the clock edge at the clock port,
# and the earliest and latest clock to output of an output, each from the path
# with the worst slack at the port against the clock of its interface. A
# figure rests on the SRAMs when its path passes an SRAM pin.
proc port_figures {port_name} {
  set port [get_ports $port_name]
  set clock [expr {[string match apb_* $port_name] ? "pclk" : "clk_core"}]
  set figures {}
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    foreach {arc side} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
        set delay [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set figure [expr {1e12 * ($side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin)}]
        if {$worst eq {} || $figure > [lindex $worst 0]} {
          set worst [list $figure [path_sram [$end path]]]
        }
      }
      lappend figures [concat $port_name $arc $worst]
    }
    unset_input_delay -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
    foreach {arc side} {clock_to_output_max max clock_to_output_min min} {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set worst {}
      foreach end $ends {
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
        set worst [list [expr {1e12 * [$end data_arrival_time]}] [path_sram [$end path]]]
      }
      lappend figures [concat $port_name $arc $worst]
    }
    unset_output_delay -clock $clock $port
  }
  return $figures
}

proc path_sram {path} {
  foreach pin [$path pins] {
    set cell [[$pin instance] cell]
    if {$cell ne "NULL" && [string match fakeram* [get_name $cell]]} {
      return sram
    }
  }
  return -
}

proc write_figures {file_name interfaces} {
  set channel [open $file_name w]
  foreach {interface ports} $interfaces {
    foreach port $ports {
      foreach figure [port_figures $port] {
        lassign $figure port arc value sram
        if {$value eq ""} {
          puts $channel [list $interface $port $arc none -]
        } else {
          puts $channel [list $interface $port $arc [format %.1f $value] $sram]
        }
      }
    }
  }
  close $channel
}

switch $view {
  netlist {
    # NETLIST
    # The top's final netlist and extraction, with the partition's own netlist
    # and extraction under u_lanes, at one corner with the SRAMs' typical
    # views. The partition can be read as its Liberty view instead, as the
    # top's flow reads it.
    set corner $::env(COMPARE_CORNER)
    foreach file $::env(COMPARE_LIBERTY) {
      read_liberty $file
    }
    if {[info exists ::env(COMPARE_PARTITION_LIBERTY)]} {
      read_liberty $::env(COMPARE_PARTITION_LIBERTY)
    } else {
      read_verilog $::env(COMPARE_PARTITION_NETLIST)
    }
    read_verilog $handoff_dir/6_final.v
    link_design ore
    read_spef $handoff_dir/6_final.spef
    if {![info exists ::env(COMPARE_PARTITION_LIBERTY)]} {
      read_spef -path u_lanes $::env(COMPARE_PARTITION_SPEF)
    }

    # write_timing_model sets the derates aside, so they are removed here too.
    read_sdc $handoff_dir/ore.func.$corner.sdc
    unset_timing_derate

    write_figures $out_dir/netlist_$corner.txt $interfaces
  }

  liberty {
    # LIBERTY IN A WRAPPER
    set corner $::env(COMPARE_CORNER)
    # The view gives the latest arrivals and the early view the earliest, read
    # as the maximum and the minimum library.
    set block_liberty $::env(COMPARE_LIBERTY_DIR)/ore_func_$corner.lib
    read_liberty -max $block_liberty
    read_liberty -min $::env(COMPARE_LIBERTY_DIR)/ore_func_${corner}_early.lib
    foreach file $::env(COMPARE_LIBERTY) {
      read_liberty $file
    }

    set block [sta::find_liberty_cell ore]
    if {$block eq "NULL"} {
      error "no cell ore in $block_liberty"
    }
    set declarations {}
    set connections {}
    set ports [$block liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} continue
      set direction [sta::liberty_port_direction $port]
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} [$port bus_name] -> name msb lsb]} {
        lappend declarations "  $direction \[$msb:$lsb\] $name;"
      } else {
        set name [$port bus_name]
        lappend declarations "  $direction $name;"
      }
      lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper_file $out_dir/wrapper_$corner.v
    set channel [open $wrapper_file w]
    puts $channel "module ore_wrapper ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  ore u_ore ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper_file
    link_design ore_wrapper

    # Only the hand-off constraints on ports and clocks apply to the wrapper.
    # Those that name the block's own pins or cells are left out.
    set channel [open $handoff_dir/ore.func.$corner.sdc]
    set command ""
    foreach line [split [read $channel] \n] {
      append command $line \n
      if {![info complete $command] || [string match {*\\} $line]} continue
      regexp {^\s*(\S*)} $command -> name
      if {$name in {create_clock set_propagated_clock set_clock_uncertainty set_driving_cell set_load
                    set_case_analysis set_max_delay set_false_path}
          && ![regexp {get_pins|get_cells|-reference_pin} $command]} {
        eval $command
      }
      set command ""
    }
    close $channel

    write_figures $out_dir/liberty_$corner.txt $interfaces
  }

  table {
    # TABLE
    set corners $::env(COMPARE_CORNERS)
    set misses 0
    set rows {}
    foreach corner $corners {
      foreach side {netlist liberty} {
        set file_name $out_dir/${side}_$corner.txt
        if {![file exists $file_name]} {
          error "no figures in $file_name: the $side session of $corner failed"
        }
        set channel [open $file_name]
        foreach line [split [string trim [read $channel]] \n] {
          lassign $line interface port arc value sram
          dict set figures $corner $side [list $port $arc] [list $interface $value $sram]
        }
        close $channel
      }
      dict for {key netlist} [dict get $figures $corner netlist] {
        lassign $key port arc
        lassign $netlist interface netlist_value sram
        set liberty_value none
        if {[dict exists $figures $corner liberty $key]} {
          set liberty_value [lindex [dict get $figures $corner liberty $key] 1]
        }
        set note [expr {$sram eq "sram" ? "estimate" : ""}]
        if {$netlist_value eq "none" && $liberty_value eq "none"} {
          set difference -
          set result "no path"
        } elseif {$netlist_value eq "none" || $liberty_value eq "none"} {
          set difference -
          set result FAIL
          incr misses
        } else {
          set difference [format %.1f [expr {$liberty_value - $netlist_value}]]
          if {abs($difference) > $tolerance} {
            set result FAIL
            incr misses
          } else {
            set result pass
          }
        }
        lappend rows [list $interface $port $arc $corner $netlist_value $liberty_value $difference $result $note]
      }
    }

    set channel [open $out_dir/compare.txt w]
    set format "%-14s %-16s %-20s %-5s %10s %10s %10s  %-7s %s"
    puts $channel [format $format interface port arc corner netlist_ps liberty_ps difference result note]
    foreach row $rows {
      puts $channel [format $format {*}$row]
    }
    puts $channel ""
    puts $channel "tolerance $tolerance ps, mode func, figures without derates"
    puts $channel "estimate: the path passes an SRAM, whose view is typical only"
    puts $channel "$misses of [llength $rows] figures differ by more than the tolerance or have a path on one side only"
    close $channel
    if {$misses > 0} {
      exit 1
    }
  }

  default {
    error "COMPARE_VIEW must be netlist, liberty or table, not $view"
  }
}
