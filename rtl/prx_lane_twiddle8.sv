// Lane stage 4 twiddle

module prx_lane_twiddle8 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_in,
  input  logic signed [12:0] in_re,
  input  logic signed [12:0] in_im,
  output logic               start_out,
  output logic signed [12:0] out_re,
  output logic signed [12:0] out_im
);

  logic [2:0]         position;
  logic [2:0]         next_position;
  logic               diagonal;
  logic               weighted;
  logic [2:0]         start_delay;
  logic signed [13:0] mixed_re;
  logic signed [13:0] mixed_im;
  logic signed [20:0] high_re;
  logic signed [20:0] high_im;
  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;

  // positions 5 and 7 of every eight take (1 - j) / sqrt(2)
  assign next_position = start_in ? 3'd0 : position + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
      diagonal <= 1'b0;
      weighted <= 1'b0;
      start_delay <= 3'd0;
    end else begin
      position <= next_position;
      diagonal <= next_position[2] & next_position[0];
      weighted <= diagonal;
      start_delay <= {start_delay[1:0], start_in};
    end
  end

  assign start_out = start_delay[2];

  // rotate by -pi/4 before scaling
  always_ff @(posedge clk) begin
    mixed_re <= diagonal ? in_re + in_im : 14'(in_re);
    mixed_im <= diagonal ? in_im - in_re : 14'(in_im);
  end

  // scale by 181/256 as 176 plus 5, added in the next cycle
  always_ff @(posedge clk) begin
    high_re <= weighted ? 21'(mixed_re) * 21'sd176 : 21'(mixed_re) <<< 8;
    high_im <= weighted ? 21'(mixed_im) * 21'sd176 : 21'(mixed_im) <<< 8;
    low_re <= weighted ? 16'(mixed_re) * 16'sd5 + 16'sd128 : 16'sd0;
    low_im <= weighted ? 16'(mixed_im) * 16'sd5 + 16'sd128 : 16'sd0;
  end

  // round
  assign sum_re = high_re + 21'(low_re);
  assign sum_im = high_im + 21'(low_im);

  always_ff @(posedge clk) begin
    out_re <= sum_re[20:8];
    out_im <= sum_im[20:8];
  end

endmodule
