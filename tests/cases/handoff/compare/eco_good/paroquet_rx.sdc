# Clock of the self-test block
create_clock -name core_clk -period 7.692 [get_ports core_clk]
