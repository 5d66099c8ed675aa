// Lane last stage and bin output

module prx_lane_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_in,
  input  logic signed [12:0] in_re,
  input  logic signed [12:0] in_im,
  output logic               bin_valid,
  output logic [3:0]         bin_tone,
  output logic [7:0]         bin_i,
  output logic [7:0]         bin_q
);

  logic [4:0]         position;
  logic               busy;
  logic [4:0]         next_position;
  logic               next_busy;
  logic               pair;
  logic               rotate;
  logic signed [12:0] held_re;
  logic signed [12:0] held_im;
  logic signed [12:0] operand_re;
  logic signed [12:0] operand_im;
  logic signed [13:0] plus_im;
  logic signed [13:0] minus_im;
  logic signed [13:0] sum_re;
  logic signed [13:0] sum_im;
  logic               sum_valid;
  logic [3:0]         sum_tone;
  logic signed [13:0] rounded_re;
  logic signed [13:0] rounded_im;
  logic signed [8:0]  scaled_re;
  logic signed [8:0]  scaled_im;

  // decide a cycle ahead where the next sample stands in its symbol
  assign next_position = start_in ? 5'd0 : position + 5'd1;
  assign next_busy = start_in | (busy & (position != 5'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 5'd0;
      busy <= 1'b0;
      pair <= 1'b0;
      rotate <= 1'b0;
    end else begin
      position <= next_position;
      busy <= next_busy;
      pair <= next_busy & next_position[0];
      rotate <= next_position[1];
    end
  end

  // add each odd sample to the even one before it
  // Only the sums carry tones 0 to 15, so the differences are never formed.
  always_ff @(posedge clk) begin
    held_re <= in_re;
    held_im <= in_im;
  end

  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;
  assign plus_im = held_im + operand_im;
  assign minus_im = held_im - operand_im;

  always_ff @(posedge clk) begin
    sum_re <= held_re + operand_re;
    sum_im <= rotate ? minus_im : plus_im;
  end

  // label the tone, bit-reversed from the output slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_tone <= 4'd0;
    end else begin
      sum_valid <= pair;
      sum_tone <= {position[1], position[2], position[3], position[4]};
    end
  end

  // divide by 32, round and saturate
  assign rounded_re = sum_re + 14'sd16;
  assign rounded_im = sum_im + 14'sd16;
  assign scaled_re = rounded_re[13:5];
  assign scaled_im = rounded_im[13:5];

  always_ff @(posedge clk) begin
    if (scaled_re > 9'sd127) begin
      bin_i <= 8'h7f;
    end else if (scaled_re < -9'sd128) begin
      bin_i <= 8'h80;
    end else begin
      bin_i <= scaled_re[7:0];
    end
    if (scaled_im > 9'sd127) begin
      bin_q <= 8'h7f;
    end else if (scaled_im < -9'sd128) begin
      bin_q <= 8'h80;
    end else begin
      bin_q <= scaled_im[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_tone <= 4'd0;
    end else begin
      bin_valid <= sum_valid;
      bin_tone <= sum_tone;
    end
  end

endmodule
