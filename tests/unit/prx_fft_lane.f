rtl/prx_clock_gate.sv
rtl/prx_lane_sine_table.sv
rtl/prx_lane_derotator.sv
rtl/prx_lane_butterfly.sv
rtl/prx_lane_twiddle32_table.sv
rtl/prx_lane_twiddle32.sv
rtl/prx_lane_twiddle8.sv
rtl/prx_lane_output.sv
rtl/prx_fft_lane.sv
tests/unit/prx_fft_lane_tb.sv
