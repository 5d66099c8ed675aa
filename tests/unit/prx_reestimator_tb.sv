// Re-estimator and hop table unit testbench

`timescale 1ns/1ps

module prx_reestimator_tb;

  localparam int PASSES = 3;
  localparam int PASS_CYCLES = 16 * 32 + 40;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         burst_start = 1'b0;
  logic         pass_start = 1'b0;
  logic         first_pass = 1'b0;
  logic [4:0]   round_slot = 5'd0;
  logic         phase_lookup = 1'b0;
  logic [6:0]   phase_symbol = 7'd0;
  logic [15:0]  phase_start;
  logic [15:0]  phase_step;
  logic         reest_rd_en;
  logic [7:0]   reest_rd_addr;
  logic [255:0] post_rd_data;
  logic [3:0]   estimate_hop;
  logic [15:0]  estimate_theta;
  logic [15:0]  estimate_freq;
  logic         update_en;
  logic [3:0]   update_hop;
  logic [15:0]  update_theta;
  logic [15:0]  update_freq;
  logic         hop_updated;

  logic [255:0] posterior_vector [0:PASSES*16-1];
  logic [255:0] bin_vector [0:PASSES*128-1];
  logic [31:0]  estimate_vector [0:PASSES*16-1];
  logic [31:0]  lookup_vector [0:PASSES*128-1];

  logic [255:0] memory [0:159];
  logic [255:0] read_stage;
  logic         read_valid;

  int           pass_index = 0;
  int           pass_cycle = 0;
  int           updates = 0;
  int           reads = 0;
  int           errors = 0;

  prx_reestimator dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .pass_start     (pass_start),
    .first_pass     (first_pass),
    .round_slot     (round_slot),
    .reest_rd_en    (reest_rd_en),
    .reest_rd_addr  (reest_rd_addr),
    .post_rd_data   (post_rd_data),
    .estimate_hop   (estimate_hop),
    .estimate_theta (estimate_theta),
    .estimate_freq  (estimate_freq),
    .update_en      (update_en),
    .update_hop     (update_hop),
    .update_theta   (update_theta),
    .update_freq    (update_freq),
    .hop_updated    (hop_updated)
  );

  prx_hop_table u_hop_table (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .burst_start    (burst_start),
    .phase_lookup   (phase_lookup),
    .phase_symbol   (phase_symbol),
    .phase_start    (phase_start),
    .phase_step     (phase_step),
    .estimate_hop   (estimate_hop),
    .estimate_theta (estimate_theta),
    .estimate_freq  (estimate_freq),
    .update_en      (update_en),
    .update_hop     (update_hop),
    .update_theta   (update_theta),
    .update_freq    (update_freq)
  );

  always #5 core_clk = !core_clk;

  // posterior array: read data two cycles after the request
  always @(posedge core_clk) begin
    read_valid <= reest_rd_en;
    read_stage <= reest_rd_en ? memory[reest_rd_addr] : 256'bx;
    post_rd_data <= read_valid ? read_stage : 256'bx;
  end

  // check the read schedule and every update
  always @(posedge core_clk) begin
    pass_cycle <= pass_cycle + 1;
    if (reest_rd_en) begin
      int hop;
      int slot;
      int expected;
      hop = pass_cycle / 32;
      slot = pass_cycle % 32;
      expected = slot == 0 ? hop : 32 + 8 * hop + slot - 1;
      reads++;
      if (first_pass || slot > 8 || reest_rd_addr != expected) begin
        $display("ERROR pass %0d cycle %0d: read of %0d, expected %0d", pass_index + 2, pass_cycle, reest_rd_addr, expected);
        errors++;
      end
    end
    if (update_en !== hop_updated) begin
      $display("ERROR pass %0d cycle %0d: update_en and hop_updated differ", pass_index + 2, pass_cycle);
      errors++;
    end
    if (update_en) begin
      logic [31:0] expected;
      expected = estimate_vector[pass_index * 16 + updates];
      if (first_pass || update_hop != updates || pass_cycle != 32 * updates + 30
          || {update_freq, update_theta} !== expected) begin
        $display("ERROR pass %0d cycle %0d: hop %0d theta %h freq %h, expected hop %0d theta %h freq %h at cycle %0d",
                 pass_index + 2, pass_cycle, update_hop, update_theta, update_freq,
                 updates, expected[15:0], expected[31:16], 32 * updates + 30);
        errors++;
      end
      updates++;
    end
  end

  task automatic run_pass(input int index, input bit first);
    pass_index = index;
    updates = 0;
    reads = 0;
    for (int c = 0; c < 16; c++) begin
      memory[c] = posterior_vector[index * 16 + c];
    end
    for (int s = 0; s < 128; s++) begin
      memory[32 + s] = bin_vector[index * 128 + s];
    end
    @(negedge core_clk);
    first_pass = first;
    pass_start = 1'b1;
    round_slot = 5'd0;
    pass_cycle = 0;
    for (int cycle = 1; cycle < PASS_CYCLES; cycle++) begin
      @(negedge core_clk);
      pass_start = 1'b0;
      round_slot = 5'(cycle);
    end
    if (!first && (updates != 16 || reads != 16 * 9)) begin
      $display("ERROR pass %0d: %0d updates and %0d reads", index + 2, updates, reads);
      errors++;
    end
    if (first && (updates != 0 || reads != 0)) begin
      $display("ERROR first pass: %0d updates and %0d reads", updates, reads);
      errors++;
    end
    $display("pass %0d: %0d hops updated, %0d reads, %0d errors so far", first ? 1 : index + 2, updates, reads, errors);
  endtask

  // look up every symbol and compare with the model's phase
  task automatic check_lookups(input int index);
    int mismatches;
    mismatches = 0;
    for (int s = 0; s <= 128; s++) begin
      @(negedge core_clk);
      if (s > 0 && {phase_step, phase_start} !== lookup_vector[index * 128 + s - 1]) begin
        $display("ERROR lookup of symbol %0d: start %h step %h, expected %h", s - 1, phase_start, phase_step,
                 lookup_vector[index * 128 + s - 1]);
        mismatches++;
      end
      phase_lookup = s < 128;
      phase_symbol = 7'(s);
    end
    errors += mismatches;
    $display("pass %0d: 128 lookups, %0d mismatches", index + 2, mismatches);
  endtask

  initial begin
    $readmemh("tests/cases/pass/reest_posterior.hex", posterior_vector);
    $readmemh("tests/cases/pass/reest_bins.hex", bin_vector);
    $readmemh("tests/cases/pass/reest_estimate.hex", estimate_vector);
    $readmemh("tests/cases/pass/reest_lookup.hex", lookup_vector);
    $display("prx_reestimator with prx_hop_table, %0d passes", PASSES);
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    burst_start = 1'b1;
    @(negedge core_clk);
    burst_start = 1'b0;
    @(negedge core_clk);
    phase_lookup = 1'b1;
    phase_symbol = 7'd77;
    @(negedge core_clk);
    phase_lookup = 1'b0;
    if (phase_start !== 16'd0 || phase_step !== 16'd0) begin
      $display("ERROR hop table not cleared by burst_start");
      errors++;
    end
    run_pass(0, 1'b1);
    for (int p = 0; p < PASSES; p++) begin
      run_pass(p, 1'b0);
      check_lookups(p);
    end
    if (errors == 0) begin
      $display("PASS prx_reestimator");
    end else begin
      $display("FAIL prx_reestimator: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
