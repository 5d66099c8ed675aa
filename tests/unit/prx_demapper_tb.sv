// Demapper unit testbench

`timescale 1ns/1ps

module prx_demapper_tb #(
  parameter int LANES = 8,
  parameter int LATENCY = 41,
  parameter int SPREAD = 1
);

  localparam int PASSES = 5;
  localparam int ROUNDS = (128 + LANES - 1) / LANES;

  logic                  core_clk = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  pass_start = 1'b0;
  logic                  first_pass = 1'b0;
  logic                  lane_phase = 1'b0;
  logic [4:0]            round_slot = 5'd0;
  logic [7:0]            llr_scale = 8'h40;
  logic [LANES-1:0]      bin_valid;
  logic [LANES-1:0][3:0] bin_tone;
  logic [LANES-1:0][7:0] bin_i;
  logic [LANES-1:0][7:0] bin_q;
  logic                  demap_rd_en;
  logic [7:0]            demap_rd_addr;
  logic [255:0]          post_rd_data;
  logic                  demap_wr_en;
  logic [7:0]            demap_wr_addr;
  logic [255:0]          demap_wr_data;
  logic                  pass_written;

  logic [7:0]   scale_vector [0:PASSES-1];
  logic [255:0] bin_vector [0:PASSES*128-1];
  logic [255:0] channel_vector [0:PASSES*16-1];
  logic [255:0] posterior_vector [0:PASSES*16-1];

  logic [255:0] memory [0:159];
  logic [255:0] read_stage;
  logic         read_valid;
  logic [7:0]   read_address;

  int           pass_index = 0;
  int           pass_cycle = 0;
  bit           running = 1'b0;
  int           errors = 0;
  int           writes = 0;
  int           written_pulses = 0;
  bit           bin_seen [0:127];
  bit           channel_seen [0:15];
  bit           posterior_seen [0:15];
  bit           posterior_read [0:15];
  bit           channel_read [0:15];

  prx_demapper #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .pass_start    (pass_start),
    .first_pass    (first_pass),
    .lane_phase    (lane_phase),
    .round_slot    (round_slot),
    .llr_scale     (llr_scale),
    .bin_valid     (bin_valid),
    .bin_tone      (bin_tone),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .demap_rd_en   (demap_rd_en),
    .demap_rd_addr (demap_rd_addr),
    .post_rd_data  (post_rd_data),
    .demap_wr_en   (demap_wr_en),
    .demap_wr_addr (demap_wr_addr),
    .demap_wr_data (demap_wr_data),
    .pass_written  (pass_written)
  );

  always #5 core_clk = !core_clk;

  // tone of the n-th bin of a symbol
  function automatic logic [3:0] tone_order(input int n);
    if (SPREAD == 1) begin
      return {n[0], n[1], n[2], n[3]};
    end
    if (SPREAD == 2) begin
      return 4'(7 * n);
    end
    return n[3:0];
  endfunction

  // lanes: round r of lane k carries symbol r * LANES + k
  always @(negedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      int t;
      int r;
      int u;
      int n;
      int s;
      logic [255:0] word;
      bit valid;
      t = pass_cycle - LATENCY;
      valid = 1'b0;
      n = 0;
      s = 0;
      if (running && t >= 0) begin
        r = t / 32;
        u = t % 32;
        s = r * LANES + k;
        if (SPREAD == 1) begin
          valid = u % 2 == 0;
          n = u / 2;
        end else if (SPREAD == 2) begin
          valid = u < 15 || u == 31;
          n = u < 15 ? u : 15;
        end else begin
          valid = u < 16;
          n = u;
        end
        valid = valid && r < ROUNDS && s < 128;
      end
      bin_valid[k] = valid;
      if (valid) begin
        word = bin_vector[pass_index * 128 + s];
        bin_tone[k] = tone_order(n);
        bin_i[k] = word[16 * tone_order(n) +: 8];
        bin_q[k] = word[16 * tone_order(n) + 8 +: 8];
      end else begin
        bin_tone[k] = 4'bx;
        bin_i[k] = 8'bx;
        bin_q[k] = 8'bx;
      end
    end
  end

  // posterior array: read data two cycles after the request
  always @(posedge core_clk) begin
    read_valid <= demap_rd_en;
    read_address <= demap_rd_addr;
    read_stage <= demap_rd_en ? memory[demap_rd_addr] : 256'bx;
    post_rd_data <= read_valid ? read_stage : 256'bx;
  end

  // check reads against the slot table
  always @(posedge core_clk) begin
    if (demap_rd_en) begin
      if (first_pass || !lane_phase || (round_slot != 5'd16 && round_slot != 5'd17)) begin
        $display("ERROR pass %0d: read of %0d in slot %0d", pass_index + 1, demap_rd_addr, round_slot);
        errors++;
      end
      if (demap_rd_addr < 16) begin
        posterior_read[demap_rd_addr] = 1'b1;
      end else if (demap_rd_addr < 32) begin
        channel_read[demap_rd_addr - 16] = 1'b1;
      end else begin
        $display("ERROR pass %0d: read of address %0d", pass_index + 1, demap_rd_addr);
        errors++;
      end
    end
  end

  // check every write and keep it
  always @(posedge core_clk) begin
    if (demap_wr_en) begin
      logic [255:0] expected;
      int address;
      address = demap_wr_addr;
      writes++;
      if (address >= 32 && address < 160) begin
        expected = bin_vector[pass_index * 128 + address - 32];
        if (bin_seen[address - 32]) begin
          $display("ERROR pass %0d: bin word %0d written twice", pass_index + 1, address - 32);
          errors++;
        end
        bin_seen[address - 32] = 1'b1;
      end else if (address >= 16 && address < 32) begin
        expected = channel_vector[pass_index * 16 + address - 16];
        if (pass_index > 0 && !(posterior_read[address - 16] && channel_read[address - 16])) begin
          $display("ERROR pass %0d: hop %0d written before its a-priori was read", pass_index + 1, address - 16);
          errors++;
        end
        channel_seen[address - 16] = 1'b1;
      end else if (address < 16) begin
        expected = channel_vector[pass_index * 16 + address];
        if (!channel_seen[address]) begin
          $display("ERROR pass %0d: posterior %0d written before its channel word", pass_index + 1, address);
          errors++;
        end
        posterior_seen[address] = 1'b1;
      end else begin
        expected = 256'bx;
        $display("ERROR pass %0d: write to address %0d", pass_index + 1, address);
        errors++;
      end
      if (demap_wr_data !== expected) begin
        $display("ERROR pass %0d: address %0d written %h, expected %h", pass_index + 1, address, demap_wr_data, expected);
        errors++;
      end
      if (address < 160) begin
        memory[address] <= demap_wr_data;
      end
    end
    if (pass_written) begin
      written_pulses++;
    end
  end

  // slot counter and pass cycle
  always @(posedge core_clk) begin
    if (running) begin
      pass_cycle <= pass_cycle + 1;
      round_slot <= round_slot + 5'd1;
    end
  end

  task automatic run_pass(input int index);
    int missing;
    int timeout;
    pass_index = index;
    first_pass = index == 0;
    llr_scale = scale_vector[index];
    for (int s = 0; s < 128; s++) begin
      bin_seen[s] = 1'b0;
    end
    for (int c = 0; c < 16; c++) begin
      channel_seen[c] = 1'b0;
      posterior_seen[c] = 1'b0;
      posterior_read[c] = 1'b0;
      channel_read[c] = 1'b0;
    end
    writes = 0;
    written_pulses = 0;
    @(negedge core_clk);
    pass_start = 1'b1;
    @(negedge core_clk);
    pass_start = 1'b0;
    lane_phase = 1'b1;
    running = 1'b1;
    pass_cycle = 0;
    round_slot = 5'd0;
    timeout = 0;
    while (!pass_written && timeout < 32 * ROUNDS + 400) begin
      @(negedge core_clk);
      timeout++;
    end
    if (!pass_written) begin
      $display("ERROR pass %0d: no pass_written", index + 1);
      errors++;
    end
    repeat (4) @(negedge core_clk);
    running = 1'b0;
    lane_phase = 1'b0;
    missing = 0;
    for (int s = 0; s < 128; s++) begin
      missing += bin_seen[s] ? 0 : 1;
    end
    for (int c = 0; c < 16; c++) begin
      missing += channel_seen[c] ? 0 : 1;
      missing += posterior_seen[c] ? 0 : 1;
    end
    if (missing != 0 || written_pulses != 1) begin
      $display("ERROR pass %0d: %0d words missing, %0d pass_written pulses", index + 1, missing, written_pulses);
      errors++;
    end
    $display("pass %0d: %0d writes in %0d cycles, scale %h, %0d errors so far", index + 1, writes, timeout, scale_vector[index], errors);

    // decode: the final posteriors replace the initial ones
    for (int c = 0; c < 16; c++) begin
      memory[c] = posterior_vector[index * 16 + c];
    end
    repeat (10) @(negedge core_clk);
  endtask

  initial begin
    $readmemh("tests/cases/pass/demap_scale.hex", scale_vector);
    $readmemh("tests/cases/pass/demap_bins.hex", bin_vector);
    $readmemh("tests/cases/pass/demap_channel.hex", channel_vector);
    $readmemh("tests/cases/pass/demap_posterior.hex", posterior_vector);
    $display("prx_demapper LANES %0d, lane latency %0d, spread %0d", LANES, LATENCY, SPREAD);
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    for (int p = 0; p < PASSES; p++) begin
      run_pass(p);
    end
    if (errors == 0) begin
      $display("PASS prx_demapper LANES %0d", LANES);
    end else begin
      $display("FAIL prx_demapper LANES %0d: %0d errors", LANES, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
