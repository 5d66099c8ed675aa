// Burst and pass control

module prx_control (
  input  logic        clk,
  input  logic        rst_n,

  // Input and sample buffers
  output logic        write_buffer,
  output logic        buffer_available,
  input  logic        burst_stored,
  input  logic        sample_wr_buffer,
  input  logic [10:0] burst_length,
  input  logic [2:0]  burst_flags,
  input  logic        beat_dropped,

  // Configuration copy
  input  logic [3:0]  config_passes,
  input  logic [7:0]  config_llr_scale,

  // Pass units
  output logic        burst_start,
  output logic        read_buffer,
  output logic [10:0] read_length,
  output logic        pass_start,
  output logic        first_pass,
  output logic        last_pass,
  output logic        lane_phase,
  output logic [4:0]  round_slot,
  output logic [4:0]  hops_ready,
  output logic [7:0]  llr_scale,
  input  logic        lanes_fed,
  input  logic        hop_updated,
  input  logic        pass_written,

  // Decoder
  output logic        decode_start,
  input  logic        decode_done,
  input  logic        parity_fail,
  input  logic [7:0]  unsatisfied,

  // Output
  input  logic        output_free,
  output logic        result_start,
  output logic [31:0] status_word,
  input  logic        result_done,

  // Status and events
  output logic        core_busy,
  output logic        buffers_full,
  output logic        event_burst_done,
  output logic        event_parity_fail,
  output logic        event_framing_error,
  output logic        event_beat_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    FEED,
    DECODE,
    WAIT_OUTPUT,
    RESULT
  } state_t;

  state_t      state;
  logic [1:0]  buffer_full;
  logic [10:0] length_0;
  logic [10:0] length_1;
  logic [2:0]  flags_0;
  logic [2:0]  flags_1;
  logic        next_read;
  logic [2:0]  flags;
  logic [2:0]  pass_index;
  logic [15:0] sequence_number;
  logic [3:0]  passes;
  logic        start_burst;
  logic        release_buffer;
  logic        result_parity;
  logic [2:0]  result_flags;

  // Hold the stored bursts
  assign start_burst = (state == IDLE) && buffer_full[next_read];
  assign release_buffer = lanes_fed && last_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      write_buffer <= 1'b0;
      length_0 <= 11'd0;
      length_1 <= 11'd0;
      flags_0 <= 3'd0;
      flags_1 <= 3'd0;
    end else begin
      if (burst_stored) begin
        write_buffer <= ~sample_wr_buffer;
        if (sample_wr_buffer) begin
          length_1 <= burst_length;
          flags_1 <= burst_flags;
        end else begin
          length_0 <= burst_length;
          flags_0 <= burst_flags;
        end
      end
      if (burst_stored) begin
        buffer_full[sample_wr_buffer] <= 1'b1;
      end
      if (release_buffer) begin
        buffer_full[read_buffer] <= 1'b0;
      end
    end
  end

  assign buffer_available = ~buffer_full[write_buffer];
  assign buffers_full = &buffer_full;

  // Sequence the passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_read <= 1'b0;
      read_buffer <= 1'b0;
      read_length <= 11'd0;
      flags <= 3'd0;
      passes <= 4'd1;
      llr_scale <= 8'd0;
      pass_index <= 3'd0;
      first_pass <= 1'b0;
      last_pass <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_burst) begin
            state <= PASS;
            next_read <= ~next_read;
            read_buffer <= next_read;
            read_length <= next_read ? length_1 : length_0;
            flags <= next_read ? flags_1 : flags_0;
            passes <= config_passes;
            llr_scale <= config_llr_scale;
            pass_index <= 3'd0;
            first_pass <= 1'b1;
            last_pass <= (config_passes == 4'd1);
          end
        end
        PASS: begin
          state <= FEED;
        end
        FEED: begin
          if (pass_written) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (decode_done && last_pass) begin
            state <= WAIT_OUTPUT;
          end else if (decode_done) begin
            state <= PASS;
            pass_index <= pass_index + 3'd1;
            first_pass <= 1'b0;
            last_pass <= ({1'b0, pass_index} + 4'd2 == passes);
          end
        end
        WAIT_OUTPUT: begin
          if (output_free) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (result_done) begin
            state <= IDLE;
            first_pass <= 1'b0;
            last_pass <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pulse the step starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= 1'b0;
      pass_start <= 1'b0;
      decode_start <= 1'b0;
      result_start <= 1'b0;
    end else begin
      burst_start <= start_burst;
      pass_start <= (state == PASS);
      decode_start <= (state == FEED) && pass_written;
      result_start <= (state == WAIT_OUTPUT) && output_free;
    end
  end

  // Run the round slots through the lane phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase <= 1'b0;
      round_slot <= 5'd0;
    end else begin
      if (state == PASS) begin
        lane_phase <= 1'b1;
      end else if (pass_written) begin
        lane_phase <= 1'b0;
      end
      if (state == PASS) begin
        round_slot <= 5'd0;
      end else if (lane_phase) begin
        round_slot <= round_slot + 5'd1;
      end
    end
  end

  // Count the hops with a final estimate
  // Pass 1 runs on the zero estimates that the burst start leaves, so all
  // 16 are final at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hops_ready <= 5'd0;
    end else begin
      if (state == PASS) begin
        hops_ready <= first_pass ? 5'd16 : 5'd0;
      end else if (hop_updated) begin
        hops_ready <= hops_ready + 5'd1;
      end
    end
  end

  // Keep the decoder's verdict for the status word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_word <= 32'd0;
    end else begin
      if (decode_done && last_pass) begin
        status_word <= {sequence_number, unsatisfied, parity_fail, flags, passes};
      end
    end
  end

  assign result_parity = status_word[7];
  assign result_flags = status_word[6:4];

  // Count the blocks since the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 16'd0;
    end else if ((state == RESULT) && result_done) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // Raise the counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_burst_done <= 1'b0;
      event_parity_fail <= 1'b0;
      event_framing_error <= 1'b0;
      event_beat_dropped <= 1'b0;
    end else begin
      event_burst_done <= (state == RESULT) && result_done;
      event_parity_fail <= (state == RESULT) && result_done && result_parity;
      event_framing_error <= (state == RESULT) && result_done && (|result_flags);
      event_beat_dropped <= beat_dropped;
    end
  end

  assign core_busy = (state != IDLE);

endmodule
