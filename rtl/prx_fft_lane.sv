// FFT lane

module prx_fft_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        lane_enable,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic [15:0] phase_start,
  input  logic [15:0] phase_step,
  output logic        bin_valid,
  output logic [3:0]  bin_tone,
  output logic [7:0]  bin_i,
  output logic [7:0]  bin_q
);

  logic               clk;
  logic               derotated_start;
  logic signed [8:0]  derotated_re;
  logic signed [8:0]  derotated_im;
  logic               stage1_start;
  logic signed [9:0]  stage1_re;
  logic signed [9:0]  stage1_im;
  logic               stage2_start;
  logic signed [10:0] stage2_re;
  logic signed [10:0] stage2_im;
  logic               twiddle32_start;
  logic signed [10:0] twiddle32_re;
  logic signed [10:0] twiddle32_im;
  logic               stage3_start;
  logic signed [11:0] stage3_re;
  logic signed [11:0] stage3_im;
  logic               stage4_start;
  logic signed [12:0] stage4_re;
  logic signed [12:0] stage4_im;
  logic               twiddle8_start;
  logic signed [12:0] twiddle8_re;
  logic signed [12:0] twiddle8_im;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // gate every register of the lane
  prx_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // derotate
  prx_lane_derotator u_derotator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .phase_start  (phase_start),
    .phase_step   (phase_step),
    .start_out    (derotated_start),
    .out_re       (derotated_re),
    .out_im       (derotated_im)
  );

  // transform, radix 2^2 with single-path delay feedback
  prx_lane_butterfly #(
    .LOG_DEPTH (4),
    .WIDTH     (9),
    .ROTATE    (1'b0)
  ) u_stage1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start_in   (derotated_start),
    .in_re      (derotated_re),
    .in_im      (derotated_im),
    .start_out  (stage1_start),
    .out_re     (stage1_re),
    .out_im     (stage1_im)
  );

  prx_lane_butterfly #(
    .LOG_DEPTH (3),
    .WIDTH     (10),
    .ROTATE    (1'b1)
  ) u_stage2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start_in   (stage1_start),
    .in_re      (stage1_re),
    .in_im      (stage1_im),
    .start_out  (stage2_start),
    .out_re     (stage2_re),
    .out_im     (stage2_im)
  );

  prx_lane_twiddle32 u_twiddle32 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start_in   (stage2_start),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .start_out  (twiddle32_start),
    .out_re     (twiddle32_re),
    .out_im     (twiddle32_im)
  );

  prx_lane_butterfly #(
    .LOG_DEPTH (2),
    .WIDTH     (11),
    .ROTATE    (1'b0)
  ) u_stage3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start_in   (twiddle32_start),
    .in_re      (twiddle32_re),
    .in_im      (twiddle32_im),
    .start_out  (stage3_start),
    .out_re     (stage3_re),
    .out_im     (stage3_im)
  );

  prx_lane_butterfly #(
    .LOG_DEPTH (1),
    .WIDTH     (12),
    .ROTATE    (1'b1)
  ) u_stage4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start_in   (stage3_start),
    .in_re      (stage3_re),
    .in_im      (stage3_im),
    .start_out  (stage4_start),
    .out_re     (stage4_re),
    .out_im     (stage4_im)
  );

  prx_lane_twiddle8 u_twiddle8 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start_in  (stage4_start),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .start_out (twiddle8_start),
    .out_re    (twiddle8_re),
    .out_im    (twiddle8_im)
  );

  // last stage, scaling and bin output
  prx_lane_output u_output (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start_in  (twiddle8_start),
    .in_re     (twiddle8_re),
    .in_im     (twiddle8_im),
    .bin_valid (bin_valid),
    .bin_tone  (bin_tone),
    .bin_i     (bin_i),
    .bin_q     (bin_q)
  );

endmodule
