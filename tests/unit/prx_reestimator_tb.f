rtl/prx_clock_gate.sv
rtl/prx_hop_table.sv
rtl/prx_reest_cordic.sv
rtl/prx_reestimator.sv
tests/unit/prx_reestimator_tb.sv
