// Sample stream slave

module prx_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        write_buffer,
  input  logic        buffer_available,

  output logic        sample_wr_en,
  output logic        sample_wr_buffer,
  output logic [9:0]  sample_wr_beat,
  output logic [63:0] sample_wr_data,
  output logic        burst_stored,
  output logic [10:0] burst_length,
  output logic [2:0]  burst_flags,
  output logic        beat_dropped
);

  typedef enum logic [1:0] {
    HUNT  = 2'd0,
    START = 2'd1,
    FILL  = 2'd2,
    DROP  = 2'd3
  } mode_t;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_hop;
  logic        beat_last;

  mode_t       mode;
  mode_t       mode_next;
  logic [9:0]  beat_index;
  logic [9:0]  beat_index_next;
  logic        fill_buffer;
  logic        hop_error;
  logic        handover;

  logic        buffer_ready;
  logic        starts_burst;
  logic        consume;
  logic        store;
  logic        drop;
  logic        burst_end;
  logic        hop_mismatch;
  logic        next_needs_buffer;
  logic        ready_next;

  // Capture the beat on the pins
  // The register doubles as the skid stage, so it only loads while tready is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (s_axis_tready) begin
      beat_valid <= s_axis_tvalid;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      beat_data <= s_axis_tdata;
      beat_hop <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

  // Decide what the held beat does
  // Control answers burst_stored one cycle later, so buffer_available is
  // ignored in the cycle after a burst ends.
  assign buffer_ready = buffer_available & ~handover;
  assign starts_burst = (mode == START) | ((mode == HUNT) & (beat_hop == 4'd0));
  assign consume = beat_valid & (~starts_burst | buffer_ready);
  assign store = consume & (starts_burst | (mode == FILL));
  assign drop = consume & ~store;
  assign burst_end = store & (beat_last | (beat_index == 10'd1023));
  assign hop_mismatch = beat_hop != beat_index[9:6];

  // Advance the framing state
  always_comb begin
    mode_next = mode;
    beat_index_next = beat_index;
    if (store) begin
      beat_index_next = beat_index + 10'd1;
      mode_next = FILL;
    end
    if (burst_end) begin
      beat_index_next = 10'd0;
      mode_next = beat_last ? START : DROP;
    end
    if (drop & (mode == DROP) & beat_last) begin
      mode_next = HUNT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= HUNT;
      beat_index <= 10'd0;
      fill_buffer <= 1'b0;
      hop_error <= 1'b0;
      handover <= 1'b0;
    end else begin
      mode <= mode_next;
      beat_index <= beat_index_next;
      handover <= burst_end;
      if (store & starts_burst) begin
        fill_buffer <= write_buffer;
      end
      if (store) begin
        hop_error <= ~starts_burst & hop_error | hop_mismatch;
      end
    end
  end

  // Look one beat ahead for tready
  // A registered tready cannot see the beat on the pins, so it falls while
  // the beat that arrives next would have to start a burst with no buffer
  // free. A beat taken in the cycle after beat 1023 waits in the capture
  // register until a buffer is handed over.
  assign next_needs_buffer = (mode_next == START) | (mode_next == HUNT);
  assign ready_next = ~(beat_valid & ~consume)
                    & ~(next_needs_buffer & ~(buffer_ready & ~burst_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Never overwrite a held beat
  assert property (@(posedge clk) disable iff (!rst_n) !(s_axis_tready && beat_valid && !consume));

  // Write the beat and report the burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_wr_en <= 1'b0;
      burst_stored <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      sample_wr_en <= store;
      burst_stored <= burst_end;
      beat_dropped <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      sample_wr_buffer <= starts_burst ? write_buffer : fill_buffer;
      sample_wr_beat <= beat_index;
      sample_wr_data <= beat_data;
    end
    if (burst_end) begin
      burst_length <= {1'b0, beat_index} + 11'd1;
      burst_flags[0] <= beat_last & (beat_index != 10'd1023);
      burst_flags[1] <= ~beat_last;
      burst_flags[2] <= ~starts_burst & hop_error | hop_mismatch;
    end
  end

endmodule
