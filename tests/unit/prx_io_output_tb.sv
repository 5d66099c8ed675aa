// Block stream testbench

module prx_io_output_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         result_start = 1'b0;
  logic [31:0]  status_word = '0;
  logic         result_done;
  logic         output_free;
  logic         post_rd_en;
  logic [7:0]   post_rd_addr;
  logic [255:0] post_rd_data;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  prx_output dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  bit inject = 1'b0;
  int ready_percent = 100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Posterior array model, read data two cycles after the request
  logic [255:0] posterior [16];
  logic [255:0] read_stage;
  logic         read_stage_valid = 1'b0;

  always @(posedge clk) begin
    read_stage_valid <= post_rd_en;
    if (post_rd_en) begin
      read_stage <= posterior[post_rd_addr[3:0]];
    end
    post_rd_data <= read_stage_valid ? read_stage : 256'bx;
  end

  // Expected beats of the block in the buffer
  logic [31:0] expected [$];
  int          reads = 0;
  int          start_cycle = 0;
  int          done_cycle = 0;

  function automatic logic [31:0] signs_of(input logic [255:0] word);
    logic [31:0] bits;
    for (int p = 0; p < 32; p++) begin
      bits[p] = word[8 * p + 7];
    end
    return bits;
  endfunction

  // Check the stream at every rising edge
  logic [31:0] held_data;
  logic        held_last;
  bit          held = 1'b0;
  int          beats_sent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 1'b0;
      if (m_axis_tvalid) begin
        $display("FAIL tvalid high in reset");
        errors++;
      end
    end else begin
      if (post_rd_en) begin
        reads++;
      end
      if (result_done) begin
        done_cycle = cycle;
      end
      if (held && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
        $display("FAIL beat changed before it was accepted at cycle %0d", cycle);
        errors++;
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        logic [31:0] want;
        if (expected.size() == 0) begin
          $display("FAIL beat sent with none expected");
          errors++;
        end else begin
          want = expected.pop_front();
          if (inject && beats_sent == 13) begin
            want = ~want;
          end
          if (m_axis_tdata !== want || m_axis_tlast !== (expected.size() % 9 == 0)) begin
            $display("FAIL beat %0d data %h last %b, expected %h %b", beats_sent % 9, m_axis_tdata, m_axis_tlast, want, expected.size() % 9 == 0);
            errors++;
          end
        end
        beats_sent++;
      end
    end
  end

  // Random backpressure, changed at the falling edge
  always @(negedge clk) begin
    m_axis_tready = $urandom_range(99) < ready_percent;
  end

  // Hand one block to the unit
  task automatic run_block();
    logic [31:0] status;
    int reads_before;
    while (!output_free) begin
      @(negedge clk);
    end
    for (int c = 0; c < 16; c++) begin
      posterior[c] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    status = $urandom;
    for (int c = 0; c < 8; c++) begin
      expected.push_back(signs_of(posterior[c]));
    end
    expected.push_back(status);
    reads_before = reads;
    result_start = 1'b1;
    status_word = status;
    start_cycle = cycle;
    @(negedge clk);
    result_start = 1'b0;
    while (done_cycle < start_cycle) begin
      @(negedge clk);
    end
    if (reads - reads_before != 8) begin
      $display("FAIL %0d posterior reads, expected 8", reads - reads_before);
      errors++;
    end
    // Scramble the posteriors once the block is taken
    for (int c = 0; c < 16; c++) begin
      posterior[c] = 256'bx;
    end
    status_word = 32'bx;
  endtask

  initial begin
    inject = $test$plusargs("inject");
    $display("output test");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("one block with tready high");
    run_block();
    $display("  result_done %0d cycles after result_start", done_cycle - start_cycle);
    while (expected.size() != 0) @(negedge clk);
    if (!output_free) begin
      $display("FAIL output not free after the block was sent");
      errors++;
    end

    $display("twenty blocks under random backpressure");
    ready_percent = 40;
    repeat (20) begin
      run_block();
    end
    while (expected.size() != 0) @(negedge clk);

    $display("core reset while a block is half sent");
    ready_percent = 30;
    run_block();
    while (expected.size() > 4) @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (m_axis_tvalid || !output_free) begin
      $display("FAIL block not abandoned by the reset");
      errors++;
    end
    ready_percent = 60;
    run_block();
    while (expected.size() != 0) @(negedge clk);

    $display("beats sent %0d", beats_sent);
    if (errors == 0) begin
      $display("PASS prx_io_output_tb");
    end else begin
      $display("FAIL prx_io_output_tb: %0d errors", errors);
      $error("output test failed");
    end
    $finish;
  end

endmodule
