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
  logic [10:0]       first_i;
  logic [10:0]       first_q;
  logic [10:0]       second_i;
  logic [10:0]       second_q;
  logic [15:0]       first_angle;
  logic [15:0]       second_angle;
  logic [15:0]       difference;
  logic [15:0]       phase;
  logic [15:0]       freq_step;
  logic [16:0]       rounded;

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
  assign bin_index = step[2:0] - 3'd3;
  assign bin = post_rd_data[16 * tones[bin_index] +: 16];
  assign bin_i = {{3{bin[7]}}, bin[7:0]};
  assign bin_q = {{3{bin[15]}}, bin[15:8]};

  always_ff @(posedge clk) begin
    if (running && step == 5'd3) begin
      first_i <= bin_i;
      first_q <= bin_q;
    end else if (running && step >= 5'd4 && step <= 5'd6) begin
      first_i <= first_i + bin_i;
      first_q <= first_q + bin_q;
    end
    if (running && step == 5'd7) begin
      second_i <= bin_i;
      second_q <= bin_q;
    end else if (running && step >= 5'd8 && step <= 5'd10) begin
      second_i <= second_i + bin_i;
      second_q <= second_q + bin_q;
    end
  end

  // angle of each half sum
  prx_reest_cordic u_first_cordic (
    .clk     (clk),
    .load    (running && step == 5'd7),
    .x_in    (first_i),
    .y_in    (first_q),
    .iterate (running && step >= 5'd8 && step <= 5'd17),
    .index   (4'(step - 5'd8)),
    .angle   (first_angle)
  );

  prx_reest_cordic u_second_cordic (
    .clk     (clk),
    .load    (running && step == 5'd11),
    .x_in    (second_i),
    .y_in    (second_q),
    .iterate (running && step >= 5'd12 && step <= 5'd21),
    .index   (4'(step - 5'd12)),
    .angle   (second_angle)
  );

  // residual phase at the first sample and residual frequency
  assign rounded = {difference[15], difference} + 17'd64;

  always_ff @(posedge clk) begin
    if (running && step == 5'd22) begin
      difference <= second_angle - first_angle;
    end
    if (running && step == 5'd23) begin
      phase <= first_angle - {difference[15], difference[15:1]};
      freq_step <= {{6{rounded[16]}}, rounded[16:7]};
    end
  end

  // new estimate
  assign estimate_hop = hop;

  always_ff @(posedge clk) begin
    if (running && step == 5'd24) begin
      update_hop <= hop;
      update_theta <= estimate_theta + phase;
      update_freq <= estimate_freq + freq_step;
    end
  end

  // reads stay in slots 0 to 8
  always_ff @(posedge clk) begin
    if (reest_rd_en) begin
      assert (round_slot <= 5'd8);
    end
  end

endmodule
