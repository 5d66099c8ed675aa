// Base netlist of the ECO comparison's self-test
module paroquet_rx (ahb_hsel, core_clk, fabric_clk, m_axis_tvalid, s_axis_tvalid, m_axis_tdata, s_axis_tdata, scan_in, scan_out);
 input ahb_hsel;
 input core_clk;
 input fabric_clk;
 output m_axis_tvalid;
 input s_axis_tvalid;
 output [1:0] m_axis_tdata;
 input [1:0] s_axis_tdata;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire \sum[1] ;
 wire \sum[2] ;
 wire out0;
 sg13g2_nand2_1 \u_ldpc.g_lane[0].u_lane.u_sat/_01_  (.A(s_axis_tdata[0]),
    .B(s_axis_tdata[1]),
    .Y(\sum[1] ));
 sg13g2_inv_1 \u_ldpc.g_lane[0].u_lane.u_sat/_02_  (.A(\sum[1] ),
    .Y(out0));
 sg13g2_sdfrbpq_1 \u_output.beat[0]$_DFF_P_  (.CLK(core_clk),
    .D(out0),
    .Q(m_axis_tdata[0]),
    .RESET_B(ahb_hsel),
    .SCD(scan_in[0]),
    .SCE(s_axis_tvalid));
 assign scan_out[0] = m_axis_tdata[0];
endmodule
