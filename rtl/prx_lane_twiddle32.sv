// Lane stage 2 twiddle

module prx_lane_twiddle32 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_in,
  input  logic signed [10:0] in_re,
  input  logic signed [10:0] in_im,
  output logic               start_out,
  output logic signed [10:0] out_re,
  output logic signed [10:0] out_im
);

  logic [4:0]         position;
  logic [4:0]         next_position;
  logic [1:0]         start_delay;
  logic signed [9:0]  table_re;
  logic signed [9:0]  table_im;
  logic signed [9:0]  weight_re;
  logic signed [9:0]  weight_im;
  logic signed [4:0]  high_re;
  logic signed [4:0]  high_im;
  logic signed [5:0]  low_re;
  logic signed [5:0]  low_im;
  logic signed [15:0] high_rr;
  logic signed [15:0] high_ii;
  logic signed [15:0] high_ri;
  logic signed [15:0] high_ir;
  logic signed [15:0] low_rr;
  logic signed [15:0] low_ii;
  logic signed [15:0] low_ri;
  logic signed [15:0] low_ir;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;

  // count the position of the sample due at the next edge
  assign next_position = start_in ? 5'd0 : position + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 5'd0;
      start_delay <= 2'd0;
    end else begin
      position <= next_position;
      start_delay <= {start_delay[0], start_in};
    end
  end

  assign start_out = start_delay[1];

  // register the weight together with its sample
  prx_lane_twiddle32_table u_table (
    .position  (next_position),
    .weight_re (table_re),
    .weight_im (table_im)
  );

  always_ff @(posedge clk) begin
    weight_re <= table_re;
    weight_im <= table_im;
  end

  // multiply by the upper and lower five bits of each weight
  // An 11 by 10 product does not close in one cycle at the slow corner, so
  // each is split into two 11 by 5 products that the next cycle adds.
  assign high_re = weight_re[9:5];
  assign high_im = weight_im[9:5];
  assign low_re = {1'b0, weight_re[4:0]};
  assign low_im = {1'b0, weight_im[4:0]};

  always_ff @(posedge clk) begin
    high_rr <= in_re * high_re;
    high_ii <= in_im * high_im;
    high_ri <= in_re * high_im;
    high_ir <= in_im * high_re;
    low_rr <= in_re * low_re;
    low_ii <= in_im * low_im;
    low_ri <= in_re * low_im;
    low_ir <= in_im * low_re;
  end

  // add and round
  assign sum_re = (19'(high_rr) <<< 5) + 19'(low_rr) - (19'(high_ii) <<< 5) - 19'(low_ii) + 19'sd128;
  assign sum_im = (19'(high_ri) <<< 5) + 19'(low_ri) + (19'(high_ir) <<< 5) + 19'(low_ir) + 19'sd128;

  always_ff @(posedge clk) begin
    out_re <= sum_re[18:8];
    out_im <= sum_im[18:8];
  end

endmodule
