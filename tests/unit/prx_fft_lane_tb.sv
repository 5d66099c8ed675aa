// FFT lane testbench

`timescale 1ns/1ps

module prx_fft_lane_tb;

  localparam int LATENCY = 46;
  localparam int ENABLE_HOLD = LATENCY + 30;
  localparam int RECORD = 50;
  localparam int MAX_SYMBOLS = 1024;
  localparam int MAX_CYCLES = 200000;
  localparam int START = 12;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic        lane_enable = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic [7:0]  sample_i = 8'd0;
  logic [7:0]  sample_q = 8'd0;
  logic [15:0] phase_start = 16'd0;
  logic [15:0] phase_step = 16'd0;
  logic        bin_valid;
  logic [3:0]  bin_tone;
  logic [7:0]  bin_i;
  logic [7:0]  bin_q;

  logic [31:0] vectors [RECORD * MAX_SYMBOLS + 1];
  int          symbol_count;
  int          first_cycle [MAX_SYMBOLS];
  int          expect_symbol [MAX_CYCLES];
  int          expect_slot [MAX_CYCLES];
  int          last_cycle;
  int          enable_margin;
  int          checked;
  int          errors;
  int          mismatches;
  string       vector_file;

  prx_fft_lane dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_enable  (lane_enable),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .phase_start  (phase_start),
    .phase_step   (phase_step),
    .bin_valid    (bin_valid),
    .bin_tone     (bin_tone),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  // Run the clock at the period that sign-off hands in
  real half_period_ns = 5.0;
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
  end

  always #(half_period_ns) core_clk = ~core_clk;

  function automatic int word_index(int symbol, int offset);
    return 1 + symbol * RECORD + offset;
  endfunction

  // load the vectors and lay out the schedule
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/lane/symbols.hex";
    end
    if (!$value$plusargs("enable_margin=%d", enable_margin)) begin
      enable_margin = 0;
    end
    for (int k = 0; k < RECORD * MAX_SYMBOLS + 1; k++) begin
      vectors[k] = 32'hxxxxxxxx;
    end
    $readmemh(vector_file, vectors);
    if ($isunknown(vectors[0]) || vectors[0] == 0 || vectors[0] > MAX_SYMBOLS) begin
      $fatal(1, "FAIL: no symbols read from %s", vector_file);
    end
    symbol_count = int'(vectors[0]);
    if ($isunknown(vectors[word_index(symbol_count - 1, RECORD - 1)])) begin
      $fatal(1, "FAIL: %s ends before symbol %0d", vector_file, symbol_count - 1);
    end

    for (int c = 0; c < MAX_CYCLES; c++) begin
      expect_symbol[c] = -1;
      expect_slot[c] = 0;
    end
    for (int s = 0; s < symbol_count; s++) begin
      first_cycle[s] = (s == 0 ? START : first_cycle[s - 1] + 32) + int'(vectors[word_index(s, 0)]);
      for (int m = 0; m < 16; m++) begin
        expect_symbol[first_cycle[s] + LATENCY + 2 * m] = s;
        expect_slot[first_cycle[s] + LATENCY + 2 * m] = m;
      end
    end
    last_cycle = first_cycle[symbol_count - 1] + LATENCY + 40;
    if (last_cycle >= MAX_CYCLES) begin
      $fatal(1, "FAIL: schedule of %0d cycles is too long", last_cycle);
    end
    $display("lane: %0d symbols from %s, last bin due in cycle %0d",
             symbol_count, vector_file, last_cycle - 40);
  end

  // drive and check one cycle at each falling edge
  initial begin
    int symbol;
    int next_symbol;
    int latest_first;
    logic [31:0] bin_word;
    logic [31:0] sample_word;

    checked = 0;
    errors = 0;
    mismatches = 0;
    next_symbol = 0;
    latest_first = -1000;
    symbol = -1;

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge core_clk);

      // release the reset after a few cycles
      core_rst_n = (cycle >= 4);

      // drive the symbol whose window holds this cycle, junk otherwise
      if (next_symbol < symbol_count && cycle == first_cycle[next_symbol]) begin
        symbol = next_symbol;
        latest_first = cycle;
        next_symbol++;
      end
      if (symbol >= 0 && cycle < first_cycle[symbol] + 32) begin
        sample_word = vectors[word_index(symbol, 2 + cycle - first_cycle[symbol])];
        sample_valid = 1'b1;
        sample_first = (cycle == first_cycle[symbol]);
        sample_i = sample_word[15:8];
        sample_q = sample_word[7:0];
        if (cycle == first_cycle[symbol]) begin
          phase_start = vectors[word_index(symbol, 1)][31:16];
          phase_step = vectors[word_index(symbol, 1)][15:0];
        end else begin
          phase_start = 16'($urandom);
          phase_step = 16'($urandom);
        end
      end else begin
        sample_valid = 1'b0;
        sample_first = 1'b0;
        sample_i = 8'($urandom);
        sample_q = 8'($urandom);
        phase_start = 16'($urandom);
        phase_step = 16'($urandom);
      end

      // open the clock gate from the first sample to the last bin
      if (cycle < START) begin
        lane_enable = 1'b1;
      end else begin
        lane_enable = (cycle >= latest_first) && (cycle <= latest_first + ENABLE_HOLD + enable_margin);
      end

      // compare the outputs that the last rising edge produced
      if (cycle > 4) begin
        if ($isunknown(bin_valid) || $isunknown(bin_tone)) begin
          errors++;
          $display("lane: cycle %0d bin_valid or bin_tone unknown", cycle);
        end else if (expect_symbol[cycle] < 0) begin
          if (bin_valid) begin
            errors++;
            $display("lane: cycle %0d unexpected bin_valid, tone %0d", cycle, bin_tone);
          end
        end else begin
          bin_word = vectors[word_index(expect_symbol[cycle], 34 + expect_slot[cycle])];
          checked++;
          if (!bin_valid) begin
            errors++;
            $display("lane: cycle %0d symbol %0d slot %0d missing", cycle,
                     expect_symbol[cycle], expect_slot[cycle]);
          end else if (bin_tone !== bin_word[19:16] || bin_i !== bin_word[15:8]
                       || bin_q !== bin_word[7:0]) begin
            errors++;
            mismatches++;
            $display("lane: symbol %0d slot %0d got tone %0d (%0d, %0d), expected tone %0d (%0d, %0d)",
                     expect_symbol[cycle], expect_slot[cycle], bin_tone,
                     $signed(bin_i), $signed(bin_q), bin_word[19:16],
                     $signed(bin_word[15:8]), $signed(bin_word[7:0]));
          end
          if (expect_slot[cycle] == 15 && expect_symbol[cycle] % 40 == 39) begin
            $display("lane: %0d symbols checked, %0d errors", expect_symbol[cycle] + 1, errors);
          end
        end
        if (scan_out !== 2'b00) begin
          errors++;
          $display("lane: cycle %0d scan_out not low", cycle);
        end
      end
    end

    $display("lane: %0d passed, %0d failed", checked - mismatches, mismatches);
    if (errors == 0 && checked == 16 * symbol_count) begin
      $display("PASS prx_fft_lane_tb: %0d symbols, %0d bins bit-exact", symbol_count, checked);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "FAIL prx_fft_lane_tb: %0d errors, %0d of %0d bins checked", errors, checked,
             16 * symbol_count);
    end
  end

endmodule
