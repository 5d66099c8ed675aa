rtl/prx_input.sv
tests/unit/prx_io_input_tb.sv
