# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The index SRAMs have a typical view only, so they take twice the derate, and
# their setup and hold checks grow by the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# Neighbouring units drive every input through a buffer and load every output
# with an input and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The hand-off views are written without the clock ports' drivers, which
# write_timing_model would count into every arc.
if {![info exists ::handoff_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core pclk}]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# request and index update
set command_inputs [get_ports -filter "direction == input" {req_* upd_*}]
set_input_delay {*}$core_clock -max 330 $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set_output_delay {*}$core_clock -max 330 [get_ports {req_ready upd_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {req_ready upd_ready}]

# page read
set_input_delay {*}$core_clock -max 420 [get_ports prd_ready]
set_input_delay {*}$core_clock -min 0 [get_ports prd_ready]
set read_outputs [get_ports -filter "direction == output" prd_*]
set_output_delay {*}$core_clock -max 420 $read_outputs
set_output_delay {*}$core_clock -min 0 $read_outputs

# page data
set data_inputs [get_ports -filter "direction == input" pd_*]
set_input_delay {*}$core_clock -max 470 $data_inputs
set_input_delay {*}$core_clock -min 0 $data_inputs
set_output_delay {*}$core_clock -max 470 [get_ports pd_tready]
set_output_delay {*}$core_clock -min 0 [get_ports pd_tready]

# object stream
set_input_delay {*}$core_clock -max 420 [get_ports obj_tready]
set_input_delay {*}$core_clock -min 0 [get_ports obj_tready]
set stream_outputs [get_ports -filter "direction == output" obj_*]
set_output_delay {*}$core_clock -max 420 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# power control
# The regulator takes pwr_sw_en as a level, so half a period only bounds the
# path from the sequencer's register.
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports pwr_sw_en]
set_output_delay {*}$core_clock -min 0 [get_ports pwr_sw_en]

# pwr_sw_good is asynchronous and enters a two-flop synchronizer, so it is
# bounded to one period and has no hold check.
set_input_delay {*}$core_clock 0 [get_ports pwr_sw_good]
set_max_delay -ignore_clock_latency -from [get_ports pwr_sw_good] $core_period
set_false_path -hold -from [get_ports pwr_sw_good]

# resets
# Both resets are asserted asynchronously and released through their reset
# synchronizers, so each is bounded to one period of its clock and has no
# removal check.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
set_false_path -hold -from [get_ports presetn]

# scan
# The tester drives the chains at the shift clock and takes 40% of the period
# at each end. Chain 3 runs on pclk, the others on clk_core.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[3]}]

# scan_en is held by case analysis in every mode (0 in func and func_iso, 1 in
# shift), so no mode times it. Its budget is for shift: it changes only in
# test, and never within 10% of a period of an edge.
set_input_delay {*}$core_clock -max [expr {0.1 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min [expr {0.1 * $core_period}] [get_ports scan_en]

# CLOCK CROSSINGS
# Only the planned crossings are bounded. Any other path between clk_core and
# pclk is timed on the nearest pair of edges (312.5 ps apart in func) and
# keeps its hold check.

# synchronizer first stages
# Each request, acknowledge or level enters its two-flop synchronizer bounded
# to one core period, with no hold check.
set apb_to_core_levels [get_cells {u_apb/cfg_req* u_apb/cfg_sync_only* u_apb/snap_ack*}]
set apb_to_core_first [get_cells {u_csr/u_cfg_req_sync.meta* u_csr/u_sync_only_sync.meta* u_csr/u_snap_ack_sync.meta*}]
set_max_delay -ignore_clock_latency -from $apb_to_core_levels -to $apb_to_core_first $core_period
set_false_path -hold -from $apb_to_core_levels -to $apb_to_core_first

# the same from clk_core into pclk
set core_to_apb_levels [get_cells {u_csr/cfg_ack* u_csr/snap_req*}]
set core_to_apb_first [get_cells {u_apb/u_cfg_ack_sync.meta* u_apb/u_snap_req_sync.meta*}]
set_max_delay -ignore_clock_latency -from $core_to_apb_levels -to $core_to_apb_first $core_period
set_false_path -hold -from $core_to_apb_levels -to $core_to_apb_first

# configuration bundle
# A bundle is launched with or before its request, and the receiver takes it
# two or more edges after its first stage has seen the request, which is at least
# 1875 ps after the request at clk_core and 20 ns at pclk. Bounding the bundle
# to one core period (937.5 ps) leaves it a core period of setup margin. The
# sender holds the bundle until the acknowledge has fallen, so there is no
# hold check.
set config_bundle [get_cells {u_apb/cfg_seed* u_apb/cfg_clear_toggle* u_apb/cfg_reloc_page*
  u_apb/cfg_start_toggle* u_apb/cfg_power_on*}]
set config_capture [get_cells {u_csr/seed* u_csr/clear_wait* u_csr/cfg_ready* u_csr/clear_toggle_seen*
  u_csr/reloc_page* u_csr/reloc_active* u_csr/reloc_done* u_csr/reloc_settle* u_csr/start_toggle_seen*
  u_csr/pwr_request*}]
set_max_delay -ignore_clock_latency -from $config_bundle -to $config_capture $core_period
set_false_path -hold -from $config_bundle -to $config_capture

# status and counter snapshot, bounded alike
set status_bundle [get_cells {u_csr/snap_counters* u_csr/snap_seed* u_csr/snap_ready* u_csr/snap_clearing*
  u_csr/snap_power_state* u_csr/snap_configured* u_csr/snap_reloc_done* u_csr/snap_reloc_toggle*}]
set status_capture [get_cells {u_apb/counters* u_apb/seed_active* u_apb/status_ready* u_apb/status_clearing*
  u_apb/status_power_state* u_apb/send_pending* u_apb/reloc_done* u_apb/reloc_wait*}]
set_max_delay -ignore_clock_latency -from $status_bundle -to $status_capture $core_period
set_false_path -hold -from $status_bundle -to $status_capture

