# CLOCKS
set core_period 937.5
set apb_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]

# MODE
# Functional operation holds test_mode and scan_en low (the specification's
# mode table): the reset synchronizers and the power sequencer's outputs are
# in use, the scan flops take their functional data and the clock gates
# their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ore.ports.sdc
