# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The buffer SRAMs have a typical view only, so they take twice the derate, and
# their setup and hold checks grow by the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# Every input is driven by a register or buffer of the always-on top, and every
# output drives one clamp gate beside the partition's east edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 2 [all_outputs]

# The clock port takes the specification's port driver too. The top drives it
# from its lane clock gate (ICGx4) with 13 ps of transition at the fast corner
# and 25 to 29 ps at the slow one (release 1.0). Through the driving cell the
# port itself is the point where the SRAMs' and the registers' clock paths
# part, with its early delay 10 ps over its late one, and the partition alone
# reads hold at the SRAMs 14 ps better than flat timing. The flow's own
# constraints (flow/ore_lanes/flow.sdc) therefore time the port at the top's
# transition for the tree, the repairs and the partition's views; sign-off
# reads this file as it is.
if {[info exists ::clock_port_transition]} {
  set_input_transition $::clock_port_transition [get_ports clk_core]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# lane commands and responses
# The top's dispatch registers drive these across the keep-out corridor: 60 ps
# clock to output, about 120 um of buffered wire (150 ps) and 50 ps of skew
# between the levels, doubled for detours, gives the top 600 ps. The partition
# keeps the rest for its port buffers and the west edge registers.
# Their earliest change is taken at the mean clock arrival, as the
# specification's port budgets require (a minimum of at most 0 ps), though
# the top's dispatch registers need 31 ps of clock to output at the fast
# corner.
set lane_inputs [get_ports {lane_* rsp_valid rsp_tag* rsp_status*}]
set_input_delay {*}$core_clock -max 600 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs

# object stream
# obj_tready reaches the arbiter from the top's port (420 ps outside) through
# its port buffer and the always-on strip (60 ps). The stream's outputs pass a
# clamp and an output buffer on the way to the top's port (420 ps outside, 80 ps
# in the top).
set_input_delay {*}$core_clock -max 480 [get_ports obj_tready]
set_input_delay {*}$core_clock -min 0 [get_ports obj_tready]
set stream_outputs [get_ports -filter "direction == output" obj_*]
set_output_delay {*}$core_clock -max 500 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# credits
# A credit passes its clamp in the east strip and runs along the south channel
# to the dispatcher's credit registers: 250 ps of wire and buffers, with 300 ps
# left for skew between the levels and detours.
set credit_outputs [get_ports {beat_credit* object_credit* rsp_credit}]
set_output_delay {*}$core_clock -max 550 $credit_outputs
set_output_delay {*}$core_clock -min 0 $credit_outputs

# scan
# The tester drives the chains at the shift clock and takes 40% of the period
# at each end. scan_en is held by case analysis in every mode (0 in func, 1
# in shift), so no mode times it; its budget is for shift, where it changes
# only in test, 40% of a shift period after an edge.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min $scan_budget [get_ports scan_en]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# reset
# sw_rst_n is asserted asynchronously by the power sequencer and released
# through the partition's reset synchronizer, so it is bounded to one period
# and has no removal check.
set_input_delay {*}$core_clock 0 [get_ports sw_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports sw_rst_n] $core_period
set_false_path -hold -from [get_ports sw_rst_n]
