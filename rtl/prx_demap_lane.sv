// Demapper lane pipeline

module prx_demap_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pass_start,
  input  logic              coherent,
  input  logic [7:0]        llr_scale,
  input  logic              bin_valid,
  input  logic [3:0]        bin_tone,
  input  logic [7:0]        bin_i,
  input  logic [7:0]        bin_q,
  output logic              apriori_request,
  output logic [6:0]        apriori_symbol,
  input  logic [31:0]       apriori,
  output logic              word_ready,
  output logic [6:0]        word_symbol,
  output logic [255:0]      word_data,
  input  logic              word_taken,
  output logic              llr_valid,
  output logic [6:0]        llr_symbol,
  output logic [31:0]       llr_data
);

  localparam logic [6:0] FIRST_SYMBOL = 7'(LANE);
  localparam logic [6:0] SYMBOL_STRIDE = 7'(LANES);
  localparam logic signed [11:0] FLOOR = -12'sd2048;

  logic [3:0]              bin_count;
  logic [6:0]              symbol_next;
  logic [6:0]              symbol_out;

  logic                    valid_1;
  logic                    first_1;
  logic                    last_1;
  logic [3:0]              tone_1;
  logic signed [7:0]       i_1;
  logic signed [7:0]       q_1;
  logic [6:0]              symbol_1;

  logic [15:0][15:0]       assembly;

  logic                    valid_2;
  logic                    first_2;
  logic                    last_2;
  logic [3:0]              tone_2;
  logic [6:0]              symbol_2;
  logic signed [8:0]       metric_2;
  logic [3:0][7:0]         apriori_2;

  logic [8:0]              magnitude_i;
  logic [8:0]              magnitude_q;
  logic [8:0]              larger;
  logic [8:0]              smaller;
  logic signed [8:0]       metric;

  logic                    valid_3;
  logic                    first_3;
  logic                    last_3;
  logic [3:0]              tone_3;
  logic signed [17:0]      product_3;
  logic [3:0][9:0]         others_3;

  logic [3:0][9:0]         term;
  logic [3:0][9:0]         others;

  logic                    valid_4;
  logic                    first_4;
  logic                    last_4;
  logic [3:0]              tone_4;
  logic [3:0][11:0]        candidate_4;

  logic [3:0][17:0]        sum;

  logic                    valid_5;
  logic                    last_5;
  logic [3:0][1:0][11:0]   best;

  logic [3:0][7:0]         llr;

  // count bins and symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= 4'd0;
      symbol_next <= FIRST_SYMBOL;
    end else if (pass_start) begin
      bin_count <= 4'd0;
      symbol_next <= FIRST_SYMBOL;
    end else if (bin_valid) begin
      bin_count <= bin_count + 4'd1;
      if (bin_count == 4'd15) begin
        symbol_next <= symbol_next + SYMBOL_STRIDE;
      end
    end
  end

  // stage 1: capture the bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= bin_valid;
      first_1 <= bin_count == 4'd0;
      last_1 <= bin_count == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    tone_1 <= bin_tone;
    i_1 <= bin_i;
    q_1 <= bin_q;
    symbol_1 <= symbol_next;
  end

  assign apriori_request = valid_1 & first_1;
  assign apriori_symbol = symbol_1;

  // assemble the bin word by tone
  always_ff @(posedge clk) begin
    if (valid_1) begin
      assembly[tone_1] <= {q_1, i_1};
    end
  end

  // stage 2: metric
  assign magnitude_i = i_1[7] ? 9'd0 - {i_1[7], i_1} : {1'b0, i_1};
  assign magnitude_q = q_1[7] ? 9'd0 - {q_1[7], q_1} : {1'b0, q_1};
  assign larger = magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
  assign smaller = magnitude_i > magnitude_q ? magnitude_q : magnitude_i;
  assign metric = coherent ? {i_1[7], i_1} : $signed(larger + {1'b0, smaller[8:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      last_2 <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    tone_2 <= tone_1;
    symbol_2 <= symbol_1;
    metric_2 <= metric;
  end

  // take the symbol's a-priori once, with its first bin
  always_ff @(posedge clk) begin
    if (valid_1 && first_1) begin
      apriori_2 <= apriori;
    end
  end

  // hold the finished bin word until it is written
  always_ff @(posedge clk) begin
    if (valid_2 && last_2) begin
      word_data <= assembly;
      word_symbol <= symbol_2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else if (pass_start) begin
      word_ready <= 1'b0;
    end else if (valid_2 && last_2) begin
      word_ready <= 1'b1;
    end else if (word_taken) begin
      word_ready <= 1'b0;
    end
  end

  // stage 3: scale, and sum the other bits' a-priori
  for (genvar b = 0; b < 4; b++) begin : gen_term
    assign term[b] = tone_2[3 - b] ? 10'd0 : {{2{apriori_2[b][7]}}, apriori_2[b]};
  end

  assign others[0] = term[1] + term[2] + term[3];
  assign others[1] = term[0] + term[2] + term[3];
  assign others[2] = term[0] + term[1] + term[3];
  assign others[3] = term[0] + term[1] + term[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
    end
  end

  always_ff @(posedge clk) begin
    tone_3 <= tone_2;
    product_3 <= metric_2 * $signed({1'b0, llr_scale});
    others_3 <= others;
  end

  // stage 4: candidates, rounding folded into the add
  for (genvar b = 0; b < 4; b++) begin : gen_candidate
    assign sum[b] = product_3 + {{2{others_3[b][9]}}, others_3[b], 6'd32};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      first_4 <= first_3;
      last_4 <= last_3;
    end
  end

  always_ff @(posedge clk) begin
    tone_4 <= tone_3;
    for (int b = 0; b < 4; b++) begin
      candidate_4[b] <= sum[b][17:6];
    end
  end

  // stage 5: running maxima by bit and value
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (valid_4 && first_4) begin
        best[b][tone_4[3 - b]] <= candidate_4[b];
        best[b][!tone_4[3 - b]] <= FLOOR;
      end else if (valid_4 && $signed(candidate_4[b]) > $signed(best[b][tone_4[3 - b]])) begin
        best[b][tone_4[3 - b]] <= candidate_4[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      last_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      last_5 <= last_4;
    end
  end

  // stage 6: LLR of each bit
  for (genvar b = 0; b < 4; b++) begin : gen_llr
    logic signed [12:0] difference;
    assign difference = $signed({best[b][0][11], best[b][0]}) - $signed({best[b][1][11], best[b][1]});
    assign llr[b] = difference > 13'sd127 ? 8'h7f : difference < -13'sd128 ? 8'h80 : difference[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      symbol_out <= FIRST_SYMBOL;
    end else if (pass_start) begin
      llr_valid <= 1'b0;
      symbol_out <= FIRST_SYMBOL;
    end else begin
      llr_valid <= valid_5 && last_5;
      if (valid_5 && last_5) begin
        symbol_out <= symbol_out + SYMBOL_STRIDE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_5 && last_5) begin
      llr_data <= llr;
      llr_symbol <= symbol_out;
    end
  end

  // the holding register must be free when the next word is finished
  always_ff @(posedge clk) begin
    if (valid_2 && last_2) begin
      assert (!word_ready || word_taken);
    end
  end

endmodule
