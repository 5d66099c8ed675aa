// Hop phase and frequency re-estimator

module prx_reestimator (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         first_pass,
  input  logic [4:0]   round_slot,
  output logic         reest_rd_en,
  output logic [7:0]   reest_rd_addr,
  input  logic [255:0] post_rd_data,
  output logic [3:0]   estimate_hop,
  input  logic [15:0]  estimate_theta,
  input  logic [15:0]  estimate_freq,
  output logic         update_en,
  output logic [3:0]   update_hop,
  output logic [15:0]  update_theta,
  output logic [15:0]  update_freq,
  output logic         hop_updated
);

  logic              clk;
  logic              armed;
  logic              running;
  logic              start;
  logic [4:0]        step;
  logic [3:0]        hop;
  logic [3:0]        hop_now;
  logic [7:0][3:0]   tones;
  logic [7:0][11:0]  reliabilities;
  logic [3:0]        tone;
  logic [3:0][2:0]   reliability;
  logic [3:0][15:0]  members;
  logic [3:0][15:0]  flip_low;
  logic [3:0][15:0]  flip_high;
  logic [4:0][15:0]  selected;
  logic [3:0][2:0]   selected_reliability;
  logic [1:0][11:0]  pair_low;
  logic [1:0][11:0]  pair_high;
  logic [1:0][10:0]  single;
  logic [1:0][13:0]  total;
  logic [1:0][15:0]  scaled;
  logic [1:0][15:0]  term;
  logic [5:0]        digits;
  logic [3:0]        code;
  logic [3:0]        pair_code;
  logic [3:0]        total_code;
  logic [2:0]        scaled_shift;
  logic              sum_restart;
  logic              sum_enable;
  logic [13:0]       sum_base_i;
  logic [13:0]       sum_base_q;
  logic [13:0]       sum_i;
  logic [13:0]       sum_q;
  logic [15:0]       angle;
  logic [15:0]       first_angle;
  logic [15:0]       difference;
  logic [15:0]       phase;
  logic [15:0]       freq_step;
  logic [16:0]       rounded;
  logic [15:0]       old_theta;
  logic [15:0]       old_freq;

  // gate the clock outside the re-estimation
  prx_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (pass_start | armed | running | update_en),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // start a hop in slot 0, the first one in the pass_start cycle itself
  assign start = (armed | (pass_start & !first_pass)) & (round_slot == 5'd0) & !running;
  assign hop_now = pass_start ? 4'd0 : hop;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      step <= 5'd0;
      hop <= 4'd0;
      update_en <= 1'b0;
    end else begin
      update_en <= running && step == 5'd29;
      if (start) begin
        running <= 1'b1;
        step <= 5'd1;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd30) begin
          running <= 1'b0;
        end
      end
      if (pass_start) begin
        armed <= !first_pass;
        hop <= 4'd0;
      end else if (running && step == 5'd30) begin
        hop <= hop + 4'd1;
        if (hop == 4'd15) begin
          armed <= 1'b0;
        end
      end
    end
  end

  assign hop_updated = update_en;

  // read the posterior word, then the eight bin words
  assign reest_rd_en = start | (running & step <= 5'd8);
  assign reest_rd_addr = start ? {4'd0, hop_now} : 8'd32 + {1'b0, hop, step[2:0] - 3'd1};

  // take each symbol's tone and reliabilities from its posteriors
  // A negative posterior is inverted rather than negated, so -128 reads as
  // 127 and no adder is needed. The eight symbols then shift down one a
  // cycle, so that symbol j is in place 0 in step 3 + j.
  always_ff @(posedge clk) begin
    if (running && step == 5'd2) begin
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < 4; b++) begin
          logic [4:0] quarter;
          quarter = post_rd_data[8 * (4 * j + b) + 7] ? ~post_rd_data[8 * (4 * j + b) + 2 +: 5]
                                                       : post_rd_data[8 * (4 * j + b) + 2 +: 5];
          tones[j][3 - b] <= post_rd_data[8 * (4 * j + b) + 7];
          reliabilities[j][3 * b +: 3] <= (quarter[4] | quarter[3]) ? 3'd7 : quarter[2:0];
        end
      end
    end else if (running && step >= 5'd3 && step <= 5'd9) begin
      for (int j = 0; j < 7; j++) begin
        tones[j] <= tones[j + 1];
        reliabilities[j] <= reliabilities[j + 1];
      end
    end
  end

  assign tone = tones[0];

  for (genvar b = 0; b < 4; b++) begin : g_reliability
    assign reliability[b] = reliabilities[0][3 * b +: 3];
  end

  // select the decided tone's bin and the bins of its four neighbours
  // Each group of four tones gives the member picked by the tone's low two
  // bits, and by them with either bit flipped.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0][15:0] group;

    assign group = post_rd_data[64 * g +: 64];
    assign members[g] = group[tone[1:0]];
    assign flip_high[g] = group[{!tone[1], tone[0]}];
    assign flip_low[g] = group[{tone[1], !tone[0]}];
  end

  always_ff @(posedge clk) begin
    selected[0] <= members[tone[3:2]];
    selected[1] <= members[{!tone[3], tone[2]}];
    selected[2] <= members[{tone[3], !tone[2]}];
    selected[3] <= flip_high[tone[3:2]];
    selected[4] <= flip_low[tone[3:2]];
    selected_reliability <= reliability;
  end

  // weight each neighbour by its odds and add the terms in pairs
  // A bit of reliability 7 is taken as certain, so its neighbour drops out.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [3:0][10:0] neighbour;

    for (genvar b = 0; b < 4; b++) begin : g_neighbour
      logic signed [10:0] bin;

      assign bin = {selected[b + 1][8 * part +: 8], 3'b000};
      assign neighbour[b] = selected_reliability[b] == 3'd7 ? 11'd0 : 11'(bin >>> selected_reliability[b]);
    end

    always_ff @(posedge clk) begin
      pair_low[part] <= {selected[0][8 * part + 7], selected[0][8 * part +: 8], 3'b000} + {neighbour[0][10], neighbour[0]};
      pair_high[part] <= {neighbour[1][10], neighbour[1]} + {neighbour[2][10], neighbour[2]};
      single[part] <= neighbour[3];
    end

    // sum the five terms
    always_ff @(posedge clk) begin
      total[part] <= {{2{pair_low[part][11]}}, pair_low[part]} + {{2{pair_high[part][11]}}, pair_high[part]}
                     + {{3{single[part][10]}}, single[part]};
    end

    // scale by the decided tone's probability, 3 or 4 quarters first
    always_ff @(posedge clk) begin
      if (total_code[0]) begin
        scaled[part] <= {{2{total[part][13]}}, total[part]} + {total[part][13], total[part], 1'b0};
      end else begin
        scaled[part] <= {total[part], 2'b00};
      end
    end

    // shift to the probability in a stage of its own, ahead of the sum
    always_ff @(posedge clk) begin
      term[part] <= $signed(scaled[part]) >>> scaled_shift;
    end
  end

  // probability code of the decided tone from the four reliabilities
  function automatic logic [3:0] digit(input logic [2:0] reliability_value);
    case (reliability_value)
      3'd0: digit = 4'd8;
      3'd1: digit = 4'd5;
      3'd2: digit = 4'd3;
      3'd3: digit = 4'd1;
      3'd4: digit = 4'd1;
      default: digit = 4'd0;
    endcase
  endfunction

  assign digits = 6'(digit(selected_reliability[0])) + 6'(digit(selected_reliability[1]))
                  + 6'(digit(selected_reliability[2])) + 6'(digit(selected_reliability[3]));
  assign code = 4'((digits + 6'd2) >> 2);

  always_ff @(posedge clk) begin
    pair_code <= code;
    total_code <= pair_code;
    scaled_shift <= total_code[3:1] + 3'd2;
  end

  // add the terms over each half of the hop
  // One pair of sums serves both halves. The CORDIC takes the first total in
  // step 12, the cycle in which the second half's first term replaces it.
  // Both controls are decoded a step ahead to keep the step counter out of
  // the adder's cycle.
  always_ff @(posedge clk) begin
    sum_restart <= running && (step == 5'd7 || step == 5'd11);
    sum_enable <= running && step >= 5'd7 && step <= 5'd14;
  end

  assign sum_base_i = sum_restart ? 14'd0 : sum_i;
  assign sum_base_q = sum_restart ? 14'd0 : sum_q;

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum_i <= sum_base_i + term[0][13:0];
      sum_q <= sum_base_q + term[1][13:0];
    end
  end

  // angle of each half sum, the first from step 23 and the second from step 27
  prx_reest_cordic u_cordic (
    .clk   (clk),
    .x_in  (sum_i),
    .y_in  (sum_q),
    .angle (angle)
  );

  always_ff @(posedge clk) begin
    if (running && step == 5'd23) begin
      first_angle <= angle;
    end
  end

  // residual phase at the first sample and residual frequency
  assign rounded = {difference[15], difference} + 17'd64;

  always_ff @(posedge clk) begin
    if (running && step == 5'd27) begin
      difference <= angle - first_angle;
    end
    if (running && step == 5'd28) begin
      phase <= first_angle - {difference[15], difference[15:1]};
      freq_step <= {{6{rounded[16]}}, rounded[16:7]};
    end
  end

  // new estimate
  // The hop's estimate is copied a step before the sum, so the hop table's
  // select and the add fall in different cycles.
  assign estimate_hop = hop;

  always_ff @(posedge clk) begin
    if (running && step == 5'd28) begin
      old_theta <= estimate_theta;
      old_freq <= estimate_freq;
    end
    if (running && step == 5'd29) begin
      update_hop <= hop;
      update_theta <= old_theta + phase;
      update_freq <= old_freq + freq_step;
    end
  end

  // reads stay in slots 0 to 8
  always_ff @(posedge clk) begin
    if (core_rst_n && reest_rd_en) begin
      assert (round_slot <= 5'd8);
    end
  end

endmodule
