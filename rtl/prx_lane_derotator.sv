// Lane derotator

module prx_lane_derotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_valid,
  input  logic              sample_first,
  input  logic [7:0]        sample_i,
  input  logic [7:0]        sample_q,
  input  logic [15:0]       phase_start,
  input  logic [15:0]       phase_step,
  output logic              start_out,
  output logic signed [8:0] out_re,
  output logic signed [8:0] out_im
);

  logic signed [7:0]  input_i;
  logic signed [7:0]  input_q;
  logic [15:0]        phase;
  logic [15:0]        step;
  logic [6:0]         table_index;
  logic [7:0]         cosine_value;
  logic [7:0]         sine_value;
  logic signed [7:0]  table_i;
  logic signed [7:0]  table_q;
  logic signed [8:0]  cosine;
  logic signed [8:0]  sine;
  logic               cosine_negative;
  logic               sine_negative;
  logic signed [16:0] product_ic;
  logic signed [16:0] product_qs;
  logic signed [16:0] product_qc;
  logic signed [16:0] product_is;
  logic               negate_cosine;
  logic               negate_sine;
  logic [16:0]        term_ic;
  logic [16:0]        term_qs;
  logic [16:0]        term_qc;
  logic [16:0]        term_is;
  logic [16:0]        round_re;
  logic [16:0]        round_im;
  logic [16:0]        sum_re;
  logic [16:0]        sum_im;
  logic [2:0]         start_delay;

  // capture the sample and advance the phase
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      input_i <= sample_i;
      input_q <= sample_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_first) begin
      phase <= phase_start;
      step <= phase_step;
    end else if (sample_valid) begin
      phase <= phase + step;
    end
  end

  // look up the quarter-wave table
  // The table holds cos((k + 0.5) * 2 pi / 512), so mirroring the index
  // within a quadrant gives the sine without a special case at 0 or pi/2.
  assign table_index = phase[13:7] ^ {7{phase[14]}};

  prx_lane_sine_table u_cosine_table (
    .index (table_index),
    .value (cosine_value)
  );

  prx_lane_sine_table u_sine_table (
    .index (~table_index),
    .value (sine_value)
  );

  always_ff @(posedge clk) begin
    cosine <= {1'b0, cosine_value};
    sine <= {1'b0, sine_value};
    cosine_negative <= phase[15] ^ phase[14];
    sine_negative <= phase[15];
    table_i <= input_i;
    table_q <= input_q;
  end

  // multiply by the magnitudes
  always_ff @(posedge clk) begin
    product_ic <= table_i * cosine;
    product_qs <= table_q * sine;
    product_qc <= table_q * cosine;
    product_is <= table_i * sine;
    negate_cosine <= cosine_negative;
    negate_sine <= sine_negative;
  end

  // apply the signs, add and round
  // A negated term is its complement plus one, and the ones join the
  // rounding constant so that each sum stays a single three-input add.
  assign term_ic = product_ic ^ {17{negate_cosine}};
  assign term_qs = product_qs ^ {17{negate_sine}};
  assign term_qc = product_qc ^ {17{negate_cosine}};
  assign term_is = product_is ^ {17{!negate_sine}};

  assign round_re = {9'd0, 1'b1, 5'd0, 2'(negate_cosine) + 2'(negate_sine)};
  assign round_im = {9'd0, 1'b1, 5'd0, 2'(negate_cosine) + 2'(!negate_sine)};

  assign sum_re = term_ic + term_qs + round_re;
  assign sum_im = term_qc + term_is + round_im;

  always_ff @(posedge clk) begin
    out_re <= sum_re[16:8];
    out_im <= sum_im[16:8];
  end

  // announce sample 0 one cycle before it leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 3'd0;
    end else begin
      start_delay <= {start_delay[1:0], sample_first};
    end
  end

  assign start_out = start_delay[2];

endmodule
