// Demapper lane

module prx_demap_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              core_clk,
  input  logic              clock_enable,
  input  logic              rst_n,
  input  logic              scan_en,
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
  output logic              word_full,
  output logic [6:0]        word_symbol,
  output logic [255:0]      word_data,
  input  logic              word_taken,
  output logic              llr_ahead,
  output logic              llr_valid,
  output logic [3:0]        llr_position,
  output logic [31:0]       llr_data
);

  // A finished word waits for the write port behind at most one word of each
  // lower lane, so this lane parks at most LANE bins of its next symbol.
  localparam int DEPTH = LANE;
  localparam int POINTER = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam logic [6:0] FIRST_SYMBOL = 7'(LANE);
  localparam int COUNT = $clog2(128 / LANES + 1);
  localparam logic signed [11:0] FLOOR = -12'sd2048;

  logic [3:0]              bin_count;
  logic [COUNT-1:0]        symbols_started;
  logic [COUNT-1:0]        words_taken;
  logic [6:0]              symbol_next;

  logic                    valid_1;
  logic                    first_1;
  logic                    last_1;
  logic [3:0]              tone_1;
  logic [7:0]              i_1;
  logic [7:0]              q_1;

  logic [8:0]              magnitude_i;
  logic [8:0]              magnitude_q;

  logic                    valid_2;
  logic                    first_2;
  logic                    last_2;
  logic [3:0]              tone_2;
  logic [8:0]              i_larger_2;
  logic [8:0]              q_larger_2;
  logic                    i_select_2;
  logic [7:0]              scale;

  logic signed [8:0]       metric;

  logic [3:0][7:0]         symbol_apriori;
  logic [3:0][7:0]         apriori_now;
  logic [3:0][9:0]         term;
  logic signed [9:0]       zero_sum;

  logic                    valid_3;
  logic                    first_3;
  logic                    last_3;
  logic [3:0]              tone_3;
  logic signed [12:0]      product_low_3;
  logic signed [12:0]      product_high_3;
  logic signed [9:0]       zero_3;
  logic signed [17:0]      scaled;

  logic                    valid_4;
  logic                    first_4;
  logic                    last_4;
  logic [3:0]              tone_4;
  logic signed [11:0]      value_4;

  logic [3:0][1:0][11:0]   best;
  logic [3:0][12:0]        best_one;
  logic                    valid_5;
  logic                    last_5;
  logic [6:0]              symbol_done;

  logic [15:0][15:0]       assembly;
  logic [3:0]              fill;
  logic                    open;
  logic                    store;
  logic [3:0]              store_tone;
  logic [15:0]             store_bin;

  // count bins and symbols
  // Symbols are counted per lane and numbered from the count, so that the
  // lane's own bits of the number stay constants at eight lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= 4'd0;
      symbols_started <= '0;
    end else if (pass_start) begin
      bin_count <= 4'd0;
      symbols_started <= '0;
    end else if (bin_valid) begin
      bin_count <= bin_count + 4'd1;
      if (bin_count == 4'd15) begin
        symbols_started <= symbols_started + 1'b1;
      end
    end
  end

  assign symbol_next = 7'(symbols_started * LANES) + FIRST_SYMBOL;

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
  end

  // stage 2: both orders of the metric sum and the comparison
  // The sums for either magnitude being the larger are registered beside the
  // comparison and selected in stage 3, so that no adder waits for the compare.
  assign magnitude_i = i_1[7] ? 9'd0 - {i_1[7], i_1} : {1'b0, i_1};
  assign magnitude_q = q_1[7] ? 9'd0 - {q_1[7], q_1} : {1'b0, q_1};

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

  // keep a copy of LLR_SCALE in every lane to avoid one register driving all multipliers
  always_ff @(posedge clk) begin
    tone_2 <= tone_1;
    i_larger_2 <= coherent ? {i_1[7], i_1} : magnitude_i + {1'b0, magnitude_q[8:1]};
    q_larger_2 <= magnitude_q + {1'b0, magnitude_i[8:1]};
    i_select_2 <= coherent || magnitude_i > magnitude_q;
    scale <= llr_scale;
  end

  // stage 3: metric times each half of LLR_SCALE, a-priori of the zero bits
  // The a-priori register loads with the first bin in stage 4, and the bins
  // ahead of it read the buffer.
  assign apriori_request = valid_3 & first_3;
  assign apriori_symbol = symbol_next;
  assign apriori_now = first_2 || (valid_3 && first_3) ? apriori : symbol_apriori;

  logic apriori_clk;

  prx_clock_gate u_apriori_gate (
    .clk         (core_clk),
    .enable      (clock_enable & valid_3 & first_3),
    .test_enable (scan_en),
    .gated_clk   (apriori_clk)
  );

  always_ff @(posedge apriori_clk) begin
    symbol_apriori <= apriori;
  end

  for (genvar b = 0; b < 4; b++) begin : gen_term
    assign term[b] = tone_2[3 - b] ? 10'd0 : {{2{apriori_now[b][7]}}, apriori_now[b]};
  end

  assign zero_sum = $signed(term[0] + term[1] + term[2] + term[3]);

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

  assign metric = i_select_2 ? i_larger_2 : q_larger_2;

  always_ff @(posedge clk) begin
    tone_3 <= tone_2;
    product_low_3 <= metric * $signed({1'b0, scale[3:0]});
    product_high_3 <= metric * $signed({1'b0, scale[7:4]});
    zero_3 <= zero_sum;
  end

  // stage 4: value of the tone, both products and the zero-bit a-priori
  assign scaled = product_low_3 + $signed({product_high_3, 4'd0}) + 18'sd32 + $signed({zero_3, 6'd0});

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
    value_4 <= scaled[17:6];
  end

  // stage 5: running maxima by bit and value, each clocked only when it changes
  // Beside the maximum of the tones with bit b at 1, its sum with the bit's
  // own a-priori is kept, so that stage 6 subtracts only two terms. The
  // a-priori register holds the symbol's values while any of its bins is here.
  for (genvar b = 0; b < 4; b++) begin : gen_best
    for (genvar v = 0; v < 2; v++) begin : gen_value
      logic side;
      logic raise;
      logic best_clk;

      assign side = tone_4[3 - b] == v[0];
      assign raise = side && $signed(value_4) > $signed(best[b][v]);

      prx_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (clock_enable & valid_4 & (first_4 | raise)),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
      );

      always_ff @(posedge best_clk) begin
        best[b][v] <= side ? value_4 : FLOOR;
      end

      if (v == 1) begin : gen_one
        logic signed [12:0] start;
        assign start = side ? $signed({value_4[11], value_4}) : $signed({FLOOR[11], FLOOR});

        always_ff @(posedge best_clk) begin
          best_one[b] <= start + $signed({{5{symbol_apriori[b][7]}}, symbol_apriori[b]});
        end
      end
    end
  end

  // stage 6: LLRs from the final maxima
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      last_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      last_5 <= last_4;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_llr
    logic signed [13:0] difference;
    assign difference = $signed({{2{best[b][0][11]}}, best[b][0]})
                      - $signed({best_one[b][12], best_one[b]});
    assign llr_data[8 * b +: 8] = difference > 14'sd127 ? 8'h7f : difference < -14'sd128 ? 8'h80 : difference[7:0];
  end

  assign symbol_done = 7'((symbols_started - 1'b1) * LANES) + FIRST_SYMBOL;
  assign llr_ahead = valid_4 & last_4;
  assign llr_valid = valid_5 & last_5;
  assign llr_position = symbol_done[3:0];

  // bin word assembly
  // The word stays in place until the write port takes it. Bins of the next
  // symbol that arrive before then are parked and follow in arrival order.
  assign open = !word_full || word_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 4'd0;
      word_full <= 1'b0;
      words_taken <= '0;
    end else if (pass_start) begin
      fill <= 4'd0;
      word_full <= 1'b0;
      words_taken <= '0;
    end else begin
      if (store) begin
        fill <= fill + 4'd1;
      end
      word_full <= (word_full && !word_taken) || (store && fill == 4'd15);
      if (word_taken) begin
        words_taken <= words_taken + 1'b1;
      end
    end
  end

  assign word_symbol = 7'(words_taken * LANES) + FIRST_SYMBOL;

  for (genvar t = 0; t < 16; t++) begin : gen_tone
    logic tone_clk;

    prx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (clock_enable & store & (store_tone == 4'(t))),
      .test_enable (scan_en),
      .gated_clk   (tone_clk)
    );

    always_ff @(posedge tone_clk) begin
      assembly[t] <= store_bin;
    end
  end

  assign word_data = assembly;

  if (DEPTH == 0) begin : gen_direct
    assign store = valid_1;
    assign store_tone = tone_1;
    assign store_bin = {q_1, i_1};

    // the lowest lane is always written first
    always_ff @(posedge clk) begin
      if (rst_n && valid_1) begin
        assert (open);
      end
    end
  end else begin : gen_park
    logic [DEPTH-1:0][19:0] entry;
    logic [POINTER-1:0]     head;
    logic [POINTER-1:0]     tail;
    logic [3:0]             count;
    logic [19:0]            head_entry;
    logic                   parked;
    logic                   park;
    logic                   unpark;

    assign parked = count != 4'd0;
    assign unpark = parked && open;
    assign park = valid_1 && (parked || !open);
    assign store = unpark || (valid_1 && !parked && open);

    always_comb begin
      head_entry = 20'd0;
      for (int e = 0; e < DEPTH; e++) begin
        head_entry = head_entry | (head == POINTER'(e) ? entry[e] : 20'd0);
      end
    end

    assign store_tone = parked ? head_entry[19:16] : tone_1;
    assign store_bin = parked ? head_entry[15:0] : {q_1, i_1};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= 4'd0;
      end else if (pass_start) begin
        head <= '0;
        tail <= '0;
        count <= 4'd0;
      end else begin
        if (park) begin
          tail <= tail == POINTER'(DEPTH - 1) ? '0 : tail + 1'b1;
        end
        if (unpark) begin
          head <= head == POINTER'(DEPTH - 1) ? '0 : head + 1'b1;
        end
        count <= count + {3'd0, park} - {3'd0, unpark};
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic entry_clk;

      prx_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (clock_enable & park & (tail == POINTER'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[e] <= {tone_1, q_1, i_1};
      end
    end

    // the parking space must never overflow
    always_ff @(posedge clk) begin
      if (rst_n && park && !unpark) begin
        assert (count < 4'(DEPTH));
      end
    end
  end

endmodule
