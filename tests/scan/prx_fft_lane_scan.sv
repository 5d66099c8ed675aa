// Lane in the shift mode

module scan_dut (
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  prx_fft_lane u_lane (
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .lane_enable  (1'b0),
    .sample_valid (1'b0),
    .sample_first (1'b0),
    .sample_i     (8'd0),
    .sample_q     (8'd0),
    .phase_start  (16'd0),
    .phase_step   (16'd0),
    .bin_valid    (),
    .bin_tone     (),
    .bin_i        (),
    .bin_q        ()
  );

  assign scan_out[31:2] = '0;

endmodule
