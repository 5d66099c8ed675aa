rtl/prx_clock_gate.sv
rtl/prx_sram_tp256x32.sv
rtl/prx_post_sat.sv
rtl/prx_ldpc_rotate.sv
rtl/prx_ldpc_code.sv
rtl/prx_ldpc_lane.sv
rtl/prx_ldpc.sv
tests/unit/prx_ldpc_tb.sv
