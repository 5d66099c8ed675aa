// Netlist of the self-test block, with s_axis_tdata one bit wider than elsewhere
module paroquet_rx (ahb_hsel,
    core_clk,
    fabric_clk,
    m_axis_tvalid,
    s_axis_tvalid,
    m_axis_tdata,
    s_axis_tdata,
    scan_in,
    scan_out);
 input ahb_hsel;
 input core_clk;
 input fabric_clk;
 output m_axis_tvalid;
 input s_axis_tvalid;
 output [1:0] m_axis_tdata;
 input [2:0] s_axis_tdata;
 input [0:0] scan_in;
 output [0:0] scan_out;

endmodule
