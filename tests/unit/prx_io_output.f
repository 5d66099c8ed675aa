rtl/prx_output.sv
tests/unit/prx_io_output_tb.sv
