# CLOCKS
set core_period 937.5
set apb_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Functional operation holds test_mode and scan_en low (the specification's
# mode table).
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With VDD_SW off the clamp enable register in the east strip holds every
# clamp closed, so each output of the partition is zero and none of its paths
# reaches the top. The partition's own paths are timed in its func and shift
# modes.
set_case_analysis 0 [get_pins u_clamp_*/B]

source constraints/ore.ports.sdc
