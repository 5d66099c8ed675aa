// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam int PATTERN_BITS = 64;
  localparam int PORTS = 32;

  logic             scan_clk;
  logic             scan_en;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  // Bit 31 of an entry marks a chain that inverts, bits 30:0 give its flops
  logic [31:0] chain_entry [PORTS];
  int unsigned chain_length [PORTS];
  bit chain_present [PORTS];
  bit chain_inverts [PORTS];
  logic [PATTERN_BITS-1:0] pattern [PORTS];
  int unsigned errors [PORTS];
  string length_file;
  int unsigned longest;
  int unsigned chains;
  int unsigned failed;

  scan_dut dut (
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run the tester clock at 25 MHz
  initial begin
    scan_clk = 1'b0;
    forever #(HALF_PERIOD) scan_clk = ~scan_clk;
  end

  initial begin
    // Read the chain lengths
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("FAIL scan: no +lengths file given");
      $error("no chain lengths");
      $finish;
    end
    for (int i = 0; i < PORTS; i++) chain_entry[i] = 'x;
    $readmemh(length_file, chain_entry);
    longest = 0;
    chains = 0;
    for (int i = 0; i < PORTS; i++) begin
      chain_present[i] = ^chain_entry[i] !== 1'bx;
      chain_length[i] = chain_present[i] ? chain_entry[i][30:0] : 0;
      chain_inverts[i] = chain_present[i] && chain_entry[i][31];
      if (chain_present[i]) chains++;
      if (chain_length[i] > longest) longest = chain_length[i];
    end

    // Give each chain a walking one, a walking zero and a random word
    for (int i = 0; i < PORTS; i++) begin
      pattern[i] = {$urandom(), 16'hfffe, 16'h0001};
      errors[i] = 0;
    end

    scan_en = 1'b1;
    scan_in = '0;
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits", chains, longest, PATTERN_BITS);

    // Shift the patterns in and watch every chain output
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge scan_clk);
      for (int i = 0; i < PORTS; i++) begin
        scan_in[i] = cycle < PATTERN_BITS ? pattern[i][cycle] : 1'b0;
      end
      @(posedge scan_clk);
      #1;
      for (int i = 0; i < PORTS; i++) begin
        int position;
        logic expected;
        if (!chain_present[i]) continue;
        position = cycle - int'(chain_length[i]) + 1;
        if (chain_length[i] == 0) begin
          if (scan_out[i] !== 1'b0) errors[i]++;
        end else if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern[i][position] ^ chain_inverts[i];
          if (scan_out[i] !== expected) begin
            if (errors[i] < 4) begin
              $display("scan: chain %0d bit %0d out as %b after %0d shifts, expected %b",
                       i, position, scan_out[i], cycle + 1, expected);
            end
            errors[i]++;
          end
        end
      end
      if (cycle > 0 && cycle % 500 == 0) $display("scan: %0d shifts", cycle);
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (!chain_present[i]) continue;
      if (chain_length[i] == 0) begin
        $display("scan: chain %0d has no flops, output %s", i, errors[i] ? "not held low" : "held low");
      end else begin
        $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong", i, chain_length[i], errors[i], PATTERN_BITS);
      end
      if (errors[i]) failed++;
    end
    if (failed) begin
      $display("FAIL scan: %0d of %0d chains broken", failed, chains);
      $error("scan chains broken");
    end else begin
      $display("PASS scan: %0d chains shift with their expected lengths", chains);
    end
    $finish;
  end

endmodule
