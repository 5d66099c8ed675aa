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
  logic [2:0]        bin_index;
  logic [7:0][3:0]   tones;
  logic [15:0]       bin;
  logic [10:0]       bin_i;
  logic [10:0]       bin_q;
  logic [10:0]       sum_i;
  logic [10:0]       sum_q;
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
      update_en <= running && step == 5'd24;
      if (start) begin
        running <= 1'b1;
        step <= 5'd1;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd25) begin
          running <= 1'b0;
        end
      end
      if (pass_start) begin
        armed <= !first_pass;
        hop <= 4'd0;
      end else if (running && step == 5'd25) begin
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

  // decide each symbol's tone from the posterior signs
  always_ff @(posedge clk) begin
    if (running && step == 5'd2) begin
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < 4; b++) begin
          tones[j][3 - b] <= post_rd_data[8 * (4 * j + b) + 7];
        end
      end
    end
  end

  // add the decided bins over each half of the hop
  // One pair of sums serves both halves. The CORDIC takes the first total in
  // step 7, the cycle in which the second half's first bin replaces it.
  assign bin_index = step[2:0] - 3'd3;
  assign bin = post_rd_data[16 * tones[bin_index] +: 16];
  assign bin_i = {{3{bin[7]}}, bin[7:0]};
  assign bin_q = {{3{bin[15]}}, bin[15:8]};

  always_ff @(posedge clk) begin
    if (running && (step == 5'd3 || step == 5'd7)) begin
      sum_i <= bin_i;
      sum_q <= bin_q;
    end else if (running && step >= 5'd4 && step <= 5'd10) begin
      sum_i <= sum_i + bin_i;
      sum_q <= sum_q + bin_q;
    end
  end

  // angle of each half sum, the first from step 18 and the second from step 22
  prx_reest_cordic u_cordic (
    .clk   (clk),
    .x_in  (sum_i),
    .y_in  (sum_q),
    .angle (angle)
  );

  always_ff @(posedge clk) begin
    if (running && step == 5'd18) begin
      first_angle <= angle;
    end
  end

  // residual phase at the first sample and residual frequency
  assign rounded = {difference[15], difference} + 17'd64;

  always_ff @(posedge clk) begin
    if (running && step == 5'd22) begin
      difference <= angle - first_angle;
    end
    if (running && step == 5'd23) begin
      phase <= first_angle - {difference[15], difference[15:1]};
      freq_step <= {{6{rounded[16]}}, rounded[16:7]};
    end
  end

  // new estimate
  // The hop's estimate is copied a step before the sum, so the hop table's
  // select and the add fall in different cycles.
  assign estimate_hop = hop;

  always_ff @(posedge clk) begin
    if (running && step == 5'd23) begin
      old_theta <= estimate_theta;
      old_freq <= estimate_freq;
    end
    if (running && step == 5'd24) begin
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
