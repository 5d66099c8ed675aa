// Lane stage 2 twiddle

module prx_lane_twiddle32 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               first_next,
  input  logic signed [10:0] in_re,
  input  logic signed [10:0] in_im,
  output logic               first_out,
  output logic signed [10:0] out_re,
  output logic signed [10:0] out_im
);

  logic [4:0]         position;
  logic [4:0]         next_position;
  logic [2:0]         first_delay;
  logic signed [9:0]  table_re;
  logic signed [9:0]  table_im;
  logic signed [9:0]  weight_re;
  logic signed [9:0]  weight_im;
  logic signed [20:0] product_rr;
  logic signed [20:0] product_ii;
  logic signed [20:0] product_ri;
  logic signed [20:0] product_ir;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  // count the position of the sample due at the next edge
  assign next_position = first_next ? 5'd0 : position + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 5'd0;
      first_delay <= 3'd0;
    end else begin
      position <= next_position;
      first_delay <= {first_delay[1:0], first_next};
    end
  end

  assign first_out = first_delay[2];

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

  // multiply
  always_ff @(posedge clk) begin
    product_rr <= in_re * weight_re;
    product_ii <= in_im * weight_im;
    product_ri <= in_re * weight_im;
    product_ir <= in_im * weight_re;
  end

  // add and round
  assign sum_re = product_rr - product_ii + 22'sd128;
  assign sum_im = product_ri + product_ir + 22'sd128;

  always_ff @(posedge clk) begin
    out_re <= sum_re[18:8];
    out_im <= sum_im[18:8];
  end

endmodule
