// Demapper

module prx_demapper #(
  parameter int LANES = 8
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  pass_start,
  input  logic                  first_pass,
  input  logic                  lane_phase,
  input  logic [4:0]            round_slot,
  input  logic [7:0]            llr_scale,
  input  logic [LANES-1:0]      bin_valid,
  input  logic [LANES-1:0][3:0] bin_tone,
  input  logic [LANES-1:0][7:0] bin_i,
  input  logic [LANES-1:0][7:0] bin_q,
  output logic                  demap_rd_en,
  output logic [7:0]            demap_rd_addr,
  input  logic [255:0]          post_rd_data,
  output logic                  demap_wr_en,
  output logic [7:0]            demap_wr_addr,
  output logic [255:0]          demap_wr_data,
  output logic                  pass_written
);

  logic                         clk;
  logic                         clock_enable;
  logic                         active;
  logic                         finishing;

  logic                         coherent;

  logic [LANES-1:0]             apriori_request;
  logic [LANES-1:0][6:0]        apriori_symbol;
  logic [LANES-1:0][31:0]       apriori;
  logic [LANES-1:0]             word_full;
  logic [LANES-1:0][6:0]        word_symbol;
  logic [LANES-1:0][255:0]      word_data;
  logic [LANES-1:0]             word_taken;
  logic [LANES-1:0]             llr_ahead;
  logic [LANES-1:0]             llr_valid;
  logic [LANES-1:0][3:0]        llr_position;
  logic [LANES-1:0][31:0]       llr_data;

  logic [4:0]                   fetch_hop;
  logic [4:0]                   hops_started;
  logic                         hop_started;
  logic [1:0]                   fetch_buffer;
  logic                         fetch_posterior;
  logic                         fetch_channel;
  logic                         posterior_arrives;
  logic                         channel_arrives;
  logic [2:0][255:0]            apriori_buffer;
  logic [255:0]                 fetched_posterior;
  logic [255:0]                 fetched_apriori;

  logic [1:0][255:0]            llr_buffer;
  logic [1:0][7:0]              llr_done;

  logic [4:0]                   hops_written;
  logic                         hop_posterior;
  logic                         hop_ready;
  logic [LANES-1:0]             grant;
  logic                         word_pending;
  logic [6:0]                   granted_symbol;
  logic [255:0]                 granted_word;
  logic [7:0]                   next_address;
  logic [255:0]                 word_register;
  logic                         hop_word;
  logic                         hop_parity;

  // gate the clock outside the pass
  // The inner gates take the free clock with this enable in theirs, so that
  // no register sits behind two gates and two trees.
  assign clock_enable = pass_start | active | pass_written;

  prx_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      pass_written <= 1'b0;
    end else begin
      active <= pass_start | (active & !finishing);
      pass_written <= finishing;
    end
  end

  // register the pass mode, which holds through the pass
  always_ff @(posedge clk) begin
    coherent <= !first_pass;
  end

  // lane pipelines
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    prx_demap_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk             (clk),
      .core_clk        (core_clk),
      .clock_enable    (clock_enable),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .pass_start      (pass_start),
      .coherent        (coherent),
      .llr_scale       (llr_scale),
      .bin_valid       (bin_valid[k]),
      .bin_tone        (bin_tone[k]),
      .bin_i           (bin_i[k]),
      .bin_q           (bin_q[k]),
      .apriori_request (apriori_request[k]),
      .apriori_symbol  (apriori_symbol[k]),
      .apriori         (apriori[k]),
      .word_full       (word_full[k]),
      .word_symbol     (word_symbol[k]),
      .word_data       (word_data[k]),
      .word_taken      (word_taken[k]),
      .llr_ahead       (llr_ahead[k]),
      .llr_valid       (llr_valid[k]),
      .llr_position    (llr_position[k]),
      .llr_data        (llr_data[k])
    );

    // select the symbol's a-priori from the buffer of its hop
    // The buffer choice is registered and so trails the lane's symbol count
    // by one cycle. That is safe because a symbol's first bin reads the
    // buffer at least three cycles after the count moves on.
    logic [2:0]   apriori_pick;
    logic [255:0] apriori_word;

    always_ff @(posedge clk) begin
      apriori_pick <= 3'b001 << buffer_of(apriori_symbol[k][6:3]);
    end

    assign apriori_word = ({256{apriori_pick[0]}} & apriori_buffer[0])
                        | ({256{apriori_pick[1]}} & apriori_buffer[1])
                        | ({256{apriori_pick[2]}} & apriori_buffer[2]);
    assign apriori[k] = apriori_word[32 * apriori_symbol[k][2:0] +: 32];

    // a symbol's a-priori must be in its buffer when its first bin arrives
    // The check is held off in reset, where the registers that it reads
    // may still hold their power-up values.
    logic [4:0] request_hop;
    assign request_hop = {1'b0, apriori_symbol[k][6:3]};

    always_ff @(posedge clk) begin
      if (core_rst_n && apriori_request[k]) begin
        assert (request_hop < fetch_hop);
        assert (request_hop + 5'd3 > fetch_hop || (request_hop + 5'd3 == fetch_hop && !posterior_arrives && !channel_arrives));
      end
    end
  end

  // a hop's buffer is free once the first bin of its last symbol is in
  assign hop_started = |(apriori_request & last_of_hop(apriori_symbol));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hops_started <= 5'd0;
    end else if (pass_start) begin
      hops_started <= 5'd0;
    end else if (hop_started) begin
      hops_started <= hops_started + 5'd1;
    end
  end

  // fetch the a-priori of one hop a round, in slots 16 and 17
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_hop <= 5'd0;
      fetch_buffer <= 2'd0;
      fetch_posterior <= 1'b0;
      fetch_channel <= 1'b0;
      posterior_arrives <= 1'b0;
      channel_arrives <= 1'b0;
    end else if (pass_start) begin
      fetch_hop <= 5'd0;
      fetch_buffer <= 2'd0;
      fetch_posterior <= 1'b0;
      fetch_channel <= 1'b0;
      posterior_arrives <= 1'b0;
      channel_arrives <= 1'b0;
    end else begin
      fetch_posterior <= lane_phase && round_slot == 5'd15 && !fetch_hop[4] && fetch_hop < hops_started + 5'd3;
      fetch_channel <= fetch_posterior;
      posterior_arrives <= fetch_channel;
      channel_arrives <= posterior_arrives;
      if (channel_arrives) begin
        fetch_hop <= fetch_hop + 5'd1;
        fetch_buffer <= fetch_buffer == 2'd2 ? 2'd0 : fetch_buffer + 2'd1;
      end
    end
  end

  assign demap_rd_en = (fetch_posterior | fetch_channel) & !first_pass;
  assign demap_rd_addr = {3'b000, fetch_channel, fetch_hop[3:0]};

  // form A = sat8(P - L) in place, zero in the first pass
  assign fetched_posterior = fetch_buffer == 2'd0 ? apriori_buffer[0] : fetch_buffer == 2'd1 ? apriori_buffer[1] : apriori_buffer[2];

  for (genvar p = 0; p < 32; p++) begin : gen_apriori
    logic signed [8:0] difference;
    assign difference = $signed({fetched_posterior[8 * p + 7], fetched_posterior[8 * p +: 8]})
                      - $signed({post_rd_data[8 * p + 7], post_rd_data[8 * p +: 8]});
    assign fetched_apriori[8 * p +: 8] = first_pass ? 8'd0
                                       : difference > 9'sd127 ? 8'h7f
                                       : difference < -9'sd128 ? 8'h80
                                       : difference[7:0];
  end

  for (genvar n = 0; n < 3; n++) begin : gen_apriori_buffer
    logic buffer_clk;

    prx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (clock_enable & (posterior_arrives | channel_arrives) & (fetch_buffer == 2'(n))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      apriori_buffer[n] <= channel_arrives ? fetched_apriori : post_rd_data;
    end
  end

  // collect each hop's LLRs by hop parity and symbol position
  // A position counts as done one cycle before its LLRs are loaded, so that
  // the hop's words are chosen in the cycle of the load and leave from the
  // buffer itself.
  for (genvar x = 0; x < 2; x++) begin : gen_parity
    for (genvar j = 0; j < 8; j++) begin : gen_position
      logic [LANES-1:0] hit;
      logic [LANES-1:0] hit_ahead;
      logic [31:0]      value;

      for (genvar k = 0; k < LANES; k++) begin : gen_hit
        assign hit[k] = llr_valid[k] && llr_position[k] == {x[0], 3'(j)};
        assign hit_ahead[k] = llr_ahead[k] && llr_position[k] == {x[0], 3'(j)};
      end

      always_comb begin
        value = 32'd0;
        for (int k = 0; k < LANES; k++) begin
          value = value | (hit[k] ? llr_data[k] : 32'd0);
        end
      end

      logic position_clk;

      prx_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (clock_enable & (|hit)),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
      );

      always_ff @(posedge position_clk) begin
        llr_buffer[x][32 * j +: 32] <= value;
      end

      always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          llr_done[x][j] <= 1'b0;
        end else if (pass_start) begin
          llr_done[x][j] <= 1'b0;
        end else if (|hit_ahead) begin
          llr_done[x][j] <= 1'b1;
        end else if (hop_ready && hop_posterior && !word_pending && hops_written[0] == x) begin
          llr_done[x][j] <= 1'b0;
        end
      end
    end
  end

  // write bin words first, lowest lane first, then the hop's two words
  always_comb begin
    grant = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (word_full[k]) begin
        grant = '0;
        grant[k] = 1'b1;
      end
    end
  end

  assign word_pending = |word_full;
  assign word_taken = grant;
  assign hop_ready = !hops_written[4] && &llr_done[hops_written[0]];

  always_comb begin
    granted_symbol = 7'd0;
    granted_word = 256'd0;
    for (int k = 0; k < LANES; k++) begin
      granted_symbol = granted_symbol | (grant[k] ? word_symbol[k] : 7'd0);
      granted_word = granted_word | (grant[k] ? word_data[k] : 256'd0);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      demap_wr_en <= 1'b0;
      hops_written <= 5'd0;
      hop_posterior <= 1'b0;
      finishing <= 1'b0;
    end else if (pass_start) begin
      demap_wr_en <= 1'b0;
      hops_written <= 5'd0;
      hop_posterior <= 1'b0;
      finishing <= 1'b0;
    end else begin
      demap_wr_en <= word_pending | hop_ready;
      finishing <= 1'b0;
      if (!word_pending && hop_ready) begin
        hop_posterior <= !hop_posterior;
        if (hop_posterior) begin
          hops_written <= hops_written + 5'd1;
          finishing <= hops_written == 5'd15;
        end
      end
    end
  end

  // The write registers load in every cycle, because their content only
  // matters with demap_wr_en. A hop's words are read from the LLR buffer
  // after the write register, because the last LLRs enter the buffer at the
  // edge that starts the write.
  assign next_address = word_pending ? 8'd32 + {1'b0, granted_symbol} : {3'b000, !hop_posterior, hops_written[3:0]};

  always_ff @(posedge clk) begin
    demap_wr_addr <= next_address;
    word_register <= granted_word;
    hop_word <= !word_pending;
    hop_parity <= hops_written[0];
  end

  assign demap_wr_data = hop_word ? llr_buffer[hop_parity] : word_register;

  // lanes whose symbol is the last of its hop
  function automatic logic [LANES-1:0] last_of_hop(input logic [LANES-1:0][6:0] symbol);
    for (int k = 0; k < LANES; k++) begin
      last_of_hop[k] = symbol[k][2:0] == 3'd7;
    end
  endfunction

  // buffer of a hop's a-priori, hop modulo 3
  function automatic logic [1:0] buffer_of(input logic [3:0] hop);
    case (hop)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: buffer_of = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: buffer_of = 2'd1;
      default: buffer_of = 2'd2;
    endcase
  endfunction

endmodule
