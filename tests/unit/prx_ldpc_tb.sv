// Decoder unit testbench

`timescale 1ns/1ps

module prx_ldpc_tb;

  localparam int DECODE_LATENCY = 141;
  localparam int SWEEP_LATENCY = 198;
  localparam logic [255:0] GARBAGE = {8{32'hDEAD_BEEF}};
  localparam logic [255:0] SENTINEL = {8{32'h5A5A_C3C3}};

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         start = 1'b0;
  logic         last_pass = 1'b0;
  logic         busy;
  logic         done;
  logic         parity_fail;
  logic [7:0]   unsatisfied;
  logic         post_rd_en;
  logic [7:0]   post_rd_addr;
  logic [255:0] post_rd_data;
  logic         post_wr_en;
  logic [7:0]   post_wr_addr;
  logic [255:0] post_wr_data;

  logic [255:0] memory [0:255];
  logic [255:0] read_stage;
  logic [255:0] initial_posteriors [0:15];
  logic [263:0] expected_writes [0:127];
  logic [103:0] expected_states [0:63];
  logic [11:0]  expected_result [0:0];

  string case_dir = "tests/cases/ldpc";
  int    errors = 0;
  int    write_count = 0;
  int    state_count = 0;
  int    cycle = 0;
  int    start_cycle = 0;
  bit    checking = 1'b0;

  always #4 core_clk = ~core_clk;

  prx_ldpc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .last_pass    (last_pass),
    .busy         (busy),
    .done         (done),
    .parity_fail  (parity_fail),
    .unsatisfied  (unsatisfied),
    .post_rd_en   (post_rd_en),
    .post_rd_addr (post_rd_addr),
    .post_rd_data (post_rd_data),
    .post_wr_en   (post_wr_en),
    .post_wr_addr (post_wr_addr),
    .post_wr_data (post_wr_data)
  );

  // Posterior array: two-cycle reads, undefined on a same-cycle read of the written address
  always @(posedge core_clk) begin
    if (post_rd_en && post_wr_en && post_rd_addr == post_wr_addr) begin
      read_stage <= GARBAGE ^ {256{1'bx}};
    end else if (post_rd_en) begin
      read_stage <= memory[post_rd_addr];
    end else begin
      read_stage <= GARBAGE ^ {256{1'bx}};
    end
    post_rd_data <= read_stage;
    if (post_wr_en) begin
      memory[post_wr_addr] <= post_wr_data;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Compare every posterior write and check-state write with the model
  always @(negedge core_clk) begin
    if (core_rst_n && checking && post_wr_en) begin
      if (write_count >= 128) begin
        $error("write %0d beyond the 128 of a decode, column %0d", write_count, post_wr_addr);
        errors++;
      end else if ({post_wr_addr, post_wr_data} !== expected_writes[write_count]) begin
        $error("write %0d (visit %0d, position %0d): column %0d data %h, expected column %0d data %h",
               write_count, write_count / 8, write_count % 8, post_wr_addr, post_wr_data,
               expected_writes[write_count][263:256], expected_writes[write_count][255:0]);
        errors++;
      end
      write_count++;
    end
    if (core_rst_n && checking && dut.check_wr_en) begin
      if (state_count >= 64) begin
        $error("check-state write %0d beyond the 64 of a decode", state_count);
        errors++;
      end else if ({dut.check_wr_addr, dut.check_wr_data} !== expected_states[state_count]) begin
        $error("check-state write %0d: address %0d data %h, expected address %0d data %h", state_count,
               dut.check_wr_addr, dut.check_wr_data, expected_states[state_count][103:96],
               expected_states[state_count][95:0]);
        errors++;
      end
      state_count++;
    end
  end

  // Keep the decoder inside the posterior columns and the outputs known
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if ($isunknown({busy, done, post_rd_en, post_wr_en})) begin
        $error("control output unknown at cycle %0d", cycle);
        errors++;
      end
      if (post_rd_en && post_rd_addr > 8'd15) begin
        $error("read of address %0d outside the posteriors", post_rd_addr);
        errors++;
      end
      if (post_wr_en && post_wr_addr > 8'd15) begin
        $error("write of address %0d outside the posteriors", post_wr_addr);
        errors++;
      end
    end
  end

  task automatic load_case(input string name);
    $readmemh({case_dir, "/", name, ".post"}, initial_posteriors);
    $readmemh({case_dir, "/", name, ".writes"}, expected_writes);
    $readmemh({case_dir, "/", name, ".state"}, expected_states);
    $readmemh({case_dir, "/", name, ".result"}, expected_result);
    for (int address = 0; address < 256; address++) begin
      memory[address] = (address < 16) ? initial_posteriors[address] : SENTINEL;
    end
    last_pass = expected_result[0][9];
    write_count = 0;
    state_count = 0;
  endtask

  // Start a case on the next edge
  task automatic start_case(input string name);
    load_case(name);
    start = 1'b1;
    checking = 1'b1;
    start_cycle = cycle;
    @(negedge core_clk);
    start = 1'b0;
    last_pass = 1'bx;
    if (!busy) begin
      $error("busy is low in the cycle after start");
      errors++;
    end
  endtask

  task automatic finish_case(input string name);
    int latency;
    int final_write [0:15];
    int case_errors;
    case_errors = errors;
    while (!done) begin
      @(negedge core_clk);
      if (cycle - start_cycle > 400) begin
        $error("%s: no done after 400 cycles", name);
        errors++;
        return;
      end
    end
    latency = cycle - start_cycle;
    if (latency != (expected_result[0][9] ? SWEEP_LATENCY : DECODE_LATENCY)) begin
      $error("%s: done %0d cycles after start", name, latency);
      errors++;
    end
    if (busy) begin
      $error("%s: busy is high with done", name);
      errors++;
    end
    if (write_count != 128 || state_count != 64) begin
      $error("%s: %0d posterior writes and %0d check-state writes", name, write_count, state_count);
      errors++;
    end

    // Final posteriors are the last write of each column
    for (int column = 0; column < 16; column++) begin
      final_write[column] = -1;
    end
    for (int index = 0; index < 128; index++) begin
      final_write[expected_writes[index][259:256]] = index;
    end
    for (int address = 0; address < 256; address++) begin
      if (address < 16 && memory[address] !== expected_writes[final_write[address]][255:0]) begin
        $error("%s: final posterior of column %0d differs", name, address);
        errors++;
      end
      if (address >= 16 && memory[address] !== SENTINEL) begin
        $error("%s: address %0d was changed", name, address);
        errors++;
      end
    end

    if (expected_result[0][9] && {parity_fail, unsatisfied} !== expected_result[0][8:0]) begin
      $error("%s: parity fail %b, %0d unsatisfied, expected %b and %0d", name, parity_fail,
             unsatisfied, expected_result[0][8], expected_result[0][7:0]);
      errors++;
    end
    $display("%s: done after %0d cycles, %0d writes, parity fail %b, %0d unsatisfied, %s", name,
             latency, write_count, parity_fail, unsatisfied, (errors == case_errors) ? "ok" : "FAILED");
    checking = 1'b0;
  endtask

  string names [6] = '{"clean", "moderate", "weak", "failing", "saturating", "middle_pass"};

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    if (busy !== 1'b0 || done !== 1'b0) begin
      $error("busy or done is not low after reset");
      errors++;
    end

    // Run every case, each started in the done cycle of the one before
    foreach (names[index]) begin
      start_case(names[index]);
      finish_case(names[index]);
    end

    // Run one case twice after a gap, with old check state in the macros
    repeat (5) @(negedge core_clk);
    start_case("weak");
    finish_case("weak");
    start_case("middle_pass");
    finish_case("middle_pass");

    // Reset in mid-decode, then start in the first cycle after reset
    start_case("moderate");
    repeat (70) @(negedge core_clk);
    core_rst_n = 1'b0;
    checking = 1'b0;
    @(negedge core_clk);
    if (busy !== 1'b0 || post_wr_en !== 1'b0 || post_rd_en !== 1'b0) begin
      $error("decoder still active in reset");
      errors++;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset in mid-decode at cycle %0d", cycle);
    start_case("moderate");
    finish_case("moderate");

    if (errors == 0) begin
      $display("PASS prx_ldpc: all cases bit-exact against the model");
    end else begin
      $display("FAIL prx_ldpc: %0d errors", errors);
    end
    $finish;
  end

endmodule
