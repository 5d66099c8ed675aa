# Pin order of the self-test block

set pin_order(north) {s_axis_tvalid s_axis_tdata[0] s_axis_tdata[1]}
set pin_order(south) {m_axis_tvalid m_axis_tdata[0] m_axis_tdata[1]}
set pin_order(west_ahb) {ahb_hsel fabric_clk}
set pin_order(west_clock) {core_clk}
set pin_order(west_scan) {scan_in[0] scan_out[0]}
