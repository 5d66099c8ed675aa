rtl/prx_sync.sv
rtl/prx_reset_sync.sv
rtl/prx_regs.sv
tests/unit/prx_io_regs_tb.sv
