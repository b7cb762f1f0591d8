source constraints/ore.func.sdc

# CLOCKS
# clk_core at 300 ps, far below its period, which no netlist of this design
# meets in setup.
create_clock -name clk_core -period 300 [get_ports clk_core]
