// Paroquet-RX testbench at six lanes

`timescale 1ns/1ps

module prx_lanes6_tb;

  localparam int LANES = 6;

  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic [63:0] s_axis_tdata;
  logic [3:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  paroquet_rx #(.LANES(LANES)) dut (.*);

  prx_bench #(.LANES(LANES)) bench (.*);

endmodule
