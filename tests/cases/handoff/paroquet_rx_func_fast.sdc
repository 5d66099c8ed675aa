# Clocks, uncertainty and derates of the block's fast functional constraints
create_clock -name core_clk -period 7.692000 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.230000 core_clk
set_clock_uncertainty -hold 0.050000 core_clk
create_clock -name fabric_clk -period 20.000000 [get_ports {fabric_clk}]
set_clock_uncertainty -setup 0.230000 fabric_clk
set_clock_uncertainty -hold 0.050000 fabric_clk
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
