// Block stream master

module prx_output (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         result_start,
  input  logic [31:0]  status_word,
  output logic         result_done,
  output logic         output_free,

  output logic         post_rd_en,
  output logic [7:0]   post_rd_addr,
  input  logic [255:0] post_rd_data,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int Beats = 9;

  logic       reading;
  logic [2:0] read_count;
  logic [1:0] data_pending;
  logic       filling;
  logic [3:0] fill_count;
  logic       fill_shift;
  logic       send_shift;
  logic       shift;
  logic [31:0] fill_word;

  logic [Beats-1:0][31:0] beat_data;
  logic [Beats-1:0]       beat_last;
  logic [Beats-1:0]       beat_full;

  // Read posterior words 0 to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 3'd0;
      post_rd_en <= 1'b0;
      data_pending <= 2'd0;
    end else begin
      post_rd_en <= reading;
      data_pending <= {data_pending[0], post_rd_en};
      if (result_start) begin
        reading <= 1'b1;
        read_count <= 3'd0;
      end else if (reading) begin
        read_count <= read_count + 3'd1;
        reading <= read_count != 3'd7;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      post_rd_addr <= {5'd0, read_count};
    end
  end

  // Take the sign of every posterior as the decoded bit
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      fill_word[p] = post_rd_data[8 * p + 7];
    end
    if (!data_pending[1]) begin
      fill_word = status_word;
    end
  end

  // Shift the block in at the top and send it from beat 0
  // The status word follows in the cycle after the last posterior word.
  assign fill_shift = data_pending[1] | (filling & (fill_count == 4'd8));
  assign send_shift = m_axis_tvalid & m_axis_tready;
  assign shift = fill_shift | send_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_count <= 4'd0;
      result_done <= 1'b0;
      beat_full <= '0;
      beat_last <= '0;
    end else begin
      result_done <= fill_shift & (fill_count == 4'd8);
      if (result_start) begin
        filling <= 1'b1;
        fill_count <= 4'd0;
      end else if (fill_shift) begin
        fill_count <= fill_count + 4'd1;
        filling <= fill_count != 4'd8;
      end
      if (shift) begin
        beat_full <= {fill_shift, beat_full[Beats-1:1]};
        beat_last <= {fill_shift & (fill_count == 4'd8), beat_last[Beats-1:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      beat_data <= {fill_word, beat_data[Beats-1:1]};
    end
  end

  assign m_axis_tdata = beat_data[0];
  assign m_axis_tlast = beat_last[0];
  assign m_axis_tvalid = beat_full[0];
  assign output_free = ~filling & ~m_axis_tvalid;

endmodule
