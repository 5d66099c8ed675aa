// Lane stage 4 twiddle

module prx_lane_twiddle8 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               first_in,
  input  logic signed [12:0] in_re,
  input  logic signed [12:0] in_im,
  output logic               first_out,
  output logic signed [12:0] out_re,
  output logic signed [12:0] out_im
);

  logic [2:0]         count;
  logic [2:0]         position;
  logic               diagonal;
  logic               weighted;
  logic [1:0]         first_delay;
  logic signed [13:0] mixed_re;
  logic signed [13:0] mixed_im;
  logic signed [22:0] scaled_re;
  logic signed [22:0] scaled_im;

  // positions 5 and 7 of every eight take (1 - j) / sqrt(2)
  assign position = first_in ? 3'd0 : count;
  assign diagonal = position[2] & position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      weighted <= 1'b0;
      first_delay <= 2'd0;
    end else begin
      count <= position + 3'd1;
      weighted <= diagonal;
      first_delay <= {first_delay[0], first_in};
    end
  end

  assign first_out = first_delay[1];

  // rotate by -pi/4 before scaling
  always_ff @(posedge clk) begin
    mixed_re <= diagonal ? in_re + in_im : 14'(in_re);
    mixed_im <= diagonal ? in_im - in_re : 14'(in_im);
  end

  // scale by 181/256 and round
  assign scaled_re = mixed_re * 23'sd181 + 23'sd128;
  assign scaled_im = mixed_im * 23'sd181 + 23'sd128;

  always_ff @(posedge clk) begin
    out_re <= weighted ? scaled_re[20:8] : mixed_re[12:0];
    out_im <= weighted ? scaled_im[20:8] : mixed_im[12:0];
  end

endmodule
