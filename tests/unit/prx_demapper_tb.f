rtl/prx_clock_gate.sv
rtl/prx_demap_lane.sv
rtl/prx_demapper.sv
tests/unit/prx_demapper_tb.sv
