// Sample store read schedule testbench

module prx_io_store_tb #(
  parameter int LANES = 8
);

  // The lane needs its enable from its first sample to 46 cycles after its
  // last, and the store lowers it two cycles after its tail count.
  localparam int EnableLead = 1;
  localparam int EnableTail = 44;
  localparam int LaneDrain = 46;
  localparam int ShortLength = 700;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    sample_wr_en = 1'b0;
  logic                    sample_wr_buffer = 1'b0;
  logic [9:0]              sample_wr_beat = '0;
  logic [63:0]             sample_wr_data = '0;
  logic                    read_buffer = 1'b0;
  logic [10:0]             read_length = 11'd1024;
  logic                    pass_start = 1'b0;
  logic [4:0]              hops_ready = 5'd0;
  logic                    lanes_fed;
  logic                    phase_lookup;
  logic [6:0]              phase_symbol;
  logic [15:0]             phase_start = '0;
  logic [15:0]             phase_step = '0;
  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_sample_valid;
  logic [LANES-1:0]        lane_sample_first;
  logic [LANES-1:0][7:0]   lane_sample_i;
  logic [LANES-1:0][7:0]   lane_sample_q;
  logic [LANES-1:0][15:0]  lane_phase_start;
  logic [LANES-1:0][15:0]  lane_phase_step;

  int errors = 0;
  int cycle = 0;
  bit inject = 1'b0;

  prx_sample_store #(
    .LANES       (LANES),
    .ENABLE_LEAD (EnableLead),
    .ENABLE_TAIL (EnableTail)
  ) dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample pattern of buffer b, beat n, sample j
  function automatic logic [15:0] sample_of(input int b, input int beat, input int j);
    int index;
    index = beat * 4 + j;
    return {1'(b), 3'd0, 4'(index >> 8), 8'(index)};
  endfunction

  function automatic logic [15:0] phase_of(input int symbol);
    return 16'(symbol * 517 + 3);
  endfunction

  function automatic logic [15:0] step_of(input int symbol);
    return 16'((symbol >> 3) * 77 + 1);
  endfunction

  // Hop table model, one lookup a cycle with the result in the next
  always @(posedge clk) begin
    if (phase_lookup) begin
      phase_start <= phase_of(phase_symbol);
      phase_step <= step_of(phase_symbol);
    end else begin
      phase_start <= 16'hxxxx;
      phase_step <= 16'hxxxx;
    end
  end

  // Lane checkers
  int lane_symbols [LANES];
  int lane_samples [LANES];
  int first_sample_cycle = -1;
  int last_sample_cycle = -1;
  int enable_rise_cycle = -1;
  int enable_fall_cycle = -1;
  bit enable_seen = 1'b0;
  int current_buffer = 0;
  int current_length = 1024;
  int fed_count = 0;
  int fed_cycle = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_sample_valid[k]) begin
          automatic int symbol = lane_symbols[k] * LANES + k;
          automatic int n = lane_samples[k];
          automatic int beat = symbol * 8 + n / 4;
          automatic logic [15:0] expected = (beat < current_length) ? sample_of(current_buffer, beat, n % 4) : 16'd0;
          if (inject && k == LANES - 1 && symbol == 127 && n == 31) begin
            expected = ~expected;
          end
          if (first_sample_cycle < 0) begin
            first_sample_cycle = cycle;
          end
          last_sample_cycle = cycle;
          if (!lane_enable[k]) begin
            $display("FAIL lane %0d sample without lane_enable at cycle %0d", k, cycle);
            errors++;
          end
          if (symbol >= 128) begin
            $display("FAIL lane %0d got a sample beyond symbol 127", k);
            errors++;
          end
          if (lane_sample_first[k] != (n == 0)) begin
            $display("FAIL lane %0d symbol %0d sample %0d first flag %b", k, symbol, n, lane_sample_first[k]);
            errors++;
          end
          if ({lane_sample_q[k], lane_sample_i[k]} !== expected) begin
            $display("FAIL lane %0d symbol %0d sample %0d got %h expected %h", k, symbol, n, {lane_sample_q[k], lane_sample_i[k]}, expected);
            errors++;
          end
          if (lane_phase_start[k] !== phase_of(symbol) || lane_phase_step[k] !== step_of(symbol)) begin
            $display("FAIL lane %0d symbol %0d sample %0d phase %h step %h", k, symbol, n, lane_phase_start[k], lane_phase_step[k]);
            errors++;
          end
          if (hops_ready <= symbol / 8) begin
            $display("FAIL lane %0d read symbol %0d before hop %0d was ready", k, symbol, symbol / 8);
            errors++;
          end
          if (n == 31) begin
            lane_samples[k] = 0;
            lane_symbols[k]++;
          end else begin
            lane_samples[k] = n + 1;
          end
        end else if (lane_samples[k] != 0) begin
          $display("FAIL lane %0d gap inside symbol at cycle %0d", k, cycle);
          errors++;
        end
      end
      if (lanes_fed) begin
        fed_count++;
        fed_cycle = cycle;
      end
      if (|lane_enable && enable_rise_cycle < 0) begin
        enable_rise_cycle = cycle;
      end
      if (enable_seen && lane_enable == '0 && enable_fall_cycle < 0) begin
        enable_fall_cycle = cycle;
      end
      enable_seen = |lane_enable;
    end
  end

  // At most one pair reads in a cycle, so no macro serves two reads
  always @(posedge clk) begin
    if (rst_n && !$onehot0(dut.pair_request)) begin
      $display("FAIL two pairs read in one cycle at %0d", cycle);
      errors++;
    end
  end

  // Drive at the falling edge so that both simulators agree
  task automatic write_burst(input int b, input int length);
    for (int beat = 0; beat < length; beat++) begin
      sample_wr_en = 1'b1;
      sample_wr_buffer = 1'(b);
      sample_wr_beat = 10'(beat);
      sample_wr_data = {sample_of(b, beat, 3), sample_of(b, beat, 2), sample_of(b, beat, 1), sample_of(b, beat, 0)};
      @(negedge clk);
    end
    sample_wr_en = 1'b0;
    @(negedge clk);
  endtask

  // Run one pass and check that every lane got all of its symbols
  task automatic run_pass(input int b, input int length, input bit paced, output int cycles);
    int start_cycle;
    current_buffer = b;
    current_length = length;
    read_buffer = 1'(b);
    read_length = 11'(length);
    for (int k = 0; k < LANES; k++) begin
      lane_symbols[k] = 0;
      lane_samples[k] = 0;
    end
    first_sample_cycle = -1;
    enable_rise_cycle = -1;
    enable_fall_cycle = -1;
    fed_count = 0;
    hops_ready = paced ? 5'd1 : 5'd16;
    @(negedge clk);
    pass_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    while (fed_count == 0) begin
      @(negedge clk);
      // Release one hop every 40 cycles to force waiting rounds
      if (paced && (cycle - start_cycle) % 40 == 0 && hops_ready < 16) begin
        hops_ready = hops_ready + 5'd1;
      end
      if (cycle - start_cycle > 3000) begin
        $display("FAIL pass did not finish");
        errors++;
        break;
      end
    end
    cycles = fed_cycle - start_cycle;
    for (int k = 0; k < LANES; k++) begin
      automatic int expected = (128 - k + LANES - 1) / LANES;
      if (lane_symbols[k] != expected || lane_samples[k] != 0) begin
        $display("FAIL lane %0d got %0d symbols, expected %0d", k, lane_symbols[k], expected);
        errors++;
      end
    end
    if (first_sample_cycle - enable_rise_cycle < EnableLead) begin
      $display("FAIL lane_enable rose %0d cycles before the first sample", first_sample_cycle - enable_rise_cycle);
      errors++;
    end
    repeat (EnableTail + 8) @(negedge clk);
    if (enable_fall_cycle - last_sample_cycle < LaneDrain || enable_fall_cycle - last_sample_cycle > LaneDrain + 4) begin
      $display("FAIL lane_enable fell %0d cycles after the last sample", enable_fall_cycle - last_sample_cycle);
      errors++;
    end
    if (fed_count != 1) begin
      $display("FAIL lanes_fed pulsed %0d times", fed_count);
      errors++;
    end
  endtask

  initial begin
    int cycles;
    inject = $test$plusargs("inject");
    $display("store test: LANES %0d", LANES);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    $display("writing a full burst to buffer 0 and a short burst of %0d beats to buffer 1", ShortLength);
    write_burst(0, 1024);
    write_burst(1, ShortLength);

    $display("pass on buffer 0 with every hop ready");
    run_pass(0, 1024, 1'b0, cycles);
    $display("  pass start to lanes_fed: %0d cycles (%0d rounds)", cycles, (128 + LANES - 1) / LANES);

    $display("pass on buffer 1, short burst, hops released slowly");
    run_pass(1, ShortLength, 1'b1, cycles);
    $display("  pass start to lanes_fed: %0d cycles", cycles);

    $display("pass on buffer 0 while buffer 1 is rewritten");
    fork
      run_pass(0, 1024, 1'b0, cycles);
      write_burst(1, 1024);
    join
    $display("  pass start to lanes_fed: %0d cycles", cycles);

    if (errors == 0) begin
      $display("PASS prx_io_store_tb LANES %0d", LANES);
    end else begin
      $display("FAIL prx_io_store_tb LANES %0d: %0d errors", LANES, errors);
      $error("store test failed");
    end
    $finish;
  end

endmodule
