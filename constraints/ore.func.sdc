# CLOCKS
set core_period 937.5
set apb_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Functional operation holds test_mode low, so the reset synchronizers and the
# power sequencer's outputs are in use.
set_case_analysis 0 [get_ports test_mode]

source constraints/ore.ports.sdc
