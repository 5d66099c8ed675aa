// Sample stream framing testbench

module prx_io_input_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        write_buffer = 1'b0;
  logic        buffer_available;
  logic        sample_wr_en;
  logic        sample_wr_buffer;
  logic [9:0]  sample_wr_beat;
  logic [63:0] sample_wr_data;
  logic        burst_stored;
  logic [10:0] burst_length;
  logic [2:0]  burst_flags;
  logic        beat_dropped;

  prx_input dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  bit inject = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Control model: two buffers, released some cycles after they fill
  bit buffer_free [2] = '{1'b1, 1'b1};
  int release_delay = 40;
  int release_at [2] = '{-1, -1};

  assign buffer_available = buffer_free[write_buffer];

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_free[0] = 1'b1;
      buffer_free[1] = 1'b1;
      release_at[0] = -1;
      release_at[1] = -1;
      write_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_at[b] == cycle) begin
          buffer_free[b] = 1'b1;
          release_at[b] = -1;
        end
      end
    end
  end

  // Reference framing of the accepted beats
  typedef struct {
    int length;
    logic [2:0] flags;
    logic [63:0] data [1024];
  } burst_t;

  burst_t expected [$];
  burst_t building;
  bit ref_hunt = 1'b1;
  bit ref_dropping = 1'b0;
  bit ref_in_burst = 1'b0;
  int ref_index = 0;
  int ref_dropped = 0;
  int accepted = 0;
  int offered_gap = -1;

  int last_accept_cycle = 0;
  int stored_latency = 0;
  int resume_gap = 0;
  int burst_end_cycle = -1;

  // Measure the latency to burst_stored and the gap before the next burst
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      last_accept_cycle = cycle;
    end
    if (burst_stored) begin
      stored_latency = cycle - last_accept_cycle;
      burst_end_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ref_hunt = 1'b1;
      ref_dropping = 1'b0;
      ref_in_burst = 1'b0;
      ref_index = 0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      accepted++;
      if (ref_dropping) begin
        ref_dropped++;
        if (s_axis_tlast) begin
          ref_dropping = 1'b0;
          ref_hunt = 1'b1;
        end
      end else if (!ref_in_burst && ref_hunt && s_axis_tuser != 4'd0) begin
        ref_dropped++;
      end else begin
        if (!ref_in_burst) begin
          ref_in_burst = 1'b1;
          ref_hunt = 1'b0;
          ref_index = 0;
          building.flags = 3'b000;
        end
        building.data[ref_index] = s_axis_tdata;
        if (s_axis_tuser != 4'(ref_index / 64)) begin
          building.flags[2] = 1'b1;
        end
        if (s_axis_tlast || ref_index == 1023) begin
          building.length = ref_index + 1;
          building.flags[0] = s_axis_tlast && ref_index != 1023;
          building.flags[1] = !s_axis_tlast;
          ref_dropping = !s_axis_tlast;
          ref_in_burst = 1'b0;
          expected.push_back(building);
        end
        ref_index++;
      end
      if (ref_index == 1 && accepted > 1 && offered_gap < 0) begin
        offered_gap = cycle - last_accept_cycle;
      end
    end
  end

  // Collect what the unit writes and compare at burst_stored
  logic [63:0] written [2][1024];
  bit          write_seen [2][1024];
  int          dut_dropped = 0;
  int          bursts_checked = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int n = 0; n < 1024; n++) begin
          write_seen[b][n] = 1'b0;
        end
      end
    end else begin
      if (beat_dropped) begin
        dut_dropped++;
      end
      if (sample_wr_en) begin
        if (!buffer_free[sample_wr_buffer]) begin
          $display("FAIL beat %0d written into full buffer %0d at cycle %0d", sample_wr_beat, sample_wr_buffer, cycle);
          errors++;
        end
        written[sample_wr_buffer][sample_wr_beat] = sample_wr_data;
        write_seen[sample_wr_buffer][sample_wr_beat] = 1'b1;
      end
      if (burst_stored) begin
        check_burst(sample_wr_buffer);
        buffer_free[sample_wr_buffer] = 1'b0;
        release_at[sample_wr_buffer] = cycle + release_delay;
        write_buffer <= ~sample_wr_buffer;
      end
    end
  end

  task automatic check_burst(input int b);
    burst_t want;
    if (expected.size() == 0) begin
      $display("FAIL burst stored with none expected at cycle %0d", cycle);
      errors++;
      return;
    end
    want = expected.pop_front();
    if (inject && bursts_checked == 2) begin
      want.data[5] = ~want.data[5];
    end
    if (burst_length != 11'(want.length) || burst_flags != want.flags) begin
      $display("FAIL burst %0d length %0d flags %b, expected %0d %b", bursts_checked, burst_length, burst_flags, want.length, want.flags);
      errors++;
    end
    for (int n = 0; n < want.length; n++) begin
      if (!write_seen[b][n] || written[b][n] !== want.data[n]) begin
        $display("FAIL burst %0d beat %0d got %h expected %h", bursts_checked, n, written[b][n], want.data[n]);
        errors++;
        break;
      end
    end
    for (int n = 0; n < 1024; n++) begin
      write_seen[b][n] = 1'b0;
    end
    $display("  burst %0d in buffer %0d: %0d beats, flags %b", bursts_checked, b, burst_length, burst_flags);
    bursts_checked++;
  endtask

  // Stream source with random gaps
  int gap_percent = 0;

  // Drive and sample at the falling edge so that both simulators see the
  // same handshake at the rising edge
  task automatic send_beat(input int index, input logic [3:0] hop, input bit last);
    bit ready;
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {16'(index), 16'($urandom), 16'($urandom), 16'(cycle)};
    s_axis_tuser = hop;
    s_axis_tlast = last;
    do begin
      ready = s_axis_tready;
      @(negedge clk);
    end while (!ready);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_burst(input int beats, input int last_at, input int bad_hop_at, input int first_beat);
    for (int n = first_beat; n < beats; n++) begin
      logic [3:0] hop;
      hop = 4'(n / 64);
      if (n == bad_hop_at) begin
        hop = hop + 4'd1;
      end
      send_beat(n, hop, n == last_at);
    end
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int offered;
    inject = $test$plusargs("inject");
    $display("input test");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("normal burst");
    send_burst(1024, 1023, -1, 0);
    offered = cycle;
    send_burst(600, 599, -1, 0);
    drain(1);
    $display("  burst_stored %0d cycles after the last beat, next burst accepted %0d cycles after it", stored_latency, offered_gap);
    $display("long burst of 1030 beats, then hunt past hops 3 to 5");
    send_burst(1030, 1029, -1, 0);
    send_burst(384, 383, -1, 192);
    $display("burst with a wrong hop index at beat 300, gaps in TVALID");
    gap_percent = 30;
    send_burst(1024, 1023, 300, 0);
    gap_percent = 0;
    $display("back to back short bursts while both buffers are busy");
    release_delay = 3000;
    send_burst(100, 99, -1, 0);
    send_burst(100, 99, -1, 0);
    fork
      send_burst(100, 99, -1, 0);
      begin
        drain(200);
        if (s_axis_tready) begin
          $display("FAIL tready high with both buffers full");
          errors++;
        end
      end
    join
    release_delay = 40;

    $display("core reset at beat 500, rest of the burst, then a normal burst");
    fork
      send_burst(500, -1, -1, 0);
    join
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    @(negedge clk);
    if (s_axis_tready) begin
      $display("FAIL tready high in reset");
      errors++;
    end
    rst_n = 1'b1;
    send_burst(1024, 1023, -1, 500);
    send_burst(1024, 1023, -1, 0);
    drain(50);

    $display("bursts stored %0d, dropped beats %0d (model %0d)", bursts_checked, dut_dropped, ref_dropped);
    if (expected.size() != 0) begin
      $display("FAIL %0d expected bursts never stored", expected.size());
      errors++;
    end
    if (dut_dropped != ref_dropped) begin
      $display("FAIL dropped beats %0d, model %0d", dut_dropped, ref_dropped);
      errors++;
    end
    if (bursts_checked != 8) begin
      $display("FAIL %0d bursts stored, expected 8", bursts_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS prx_io_input_tb");
    end else begin
      $display("FAIL prx_io_input_tb: %0d errors", errors);
      $error("input test failed");
    end
    $finish;
  end

endmodule
