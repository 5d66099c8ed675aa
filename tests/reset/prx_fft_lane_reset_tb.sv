// Lane reset testbench

`timescale 1ns/1ps

module prx_fft_lane_reset_tb;

  localparam real CORE_HALF = 3.846;

  logic       core_clk;
  logic       core_rst_n;
  logic       bin_valid;
  logic [3:0] bin_tone;
  logic [7:0] bin_i;
  logic [7:0] bin_q;
  logic [1:0] scan_out;

  bit core_checked;
  int unsigned unknown;
  int unsigned step_unknown;
  string sequence_text;
  string step;

  prx_fft_lane dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .scan_in      (2'd0),
    .scan_out     (scan_out),
    .lane_enable  (1'b0),
    .sample_valid (1'b0),
    .sample_first (1'b0),
    .sample_i     (8'd0),
    .sample_q     (8'd0),
    .phase_start  (16'd0),
    .phase_step   (16'd0),
    .bin_valid    (bin_valid),
    .bin_tone     (bin_tone),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // Watch the control outputs once the lane has been reset
  always @(negedge core_clk) begin
    if (core_checked) begin
      check("bin_valid", bin_valid);
      for (int i = 0; i < 4; i++) check($sformatf("bin_tone[%0d]", i), bin_tone[i]);
    end
  end

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      if (step_unknown < 4) $display("reset: %s is %b at %0t ps after %s", name, value, $time, step);
      step_unknown++;
    end
  endfunction

  initial begin
    core_rst_n = 1'b1;
    unknown = 0;
    step_unknown = 0;
    if (!$value$plusargs("sequence=%s", sequence_text)) sequence_text = "core";
    if (sequence_text != "core") begin
      $display("FAIL reset: the lane has only core_rst_n, not '%s'", sequence_text);
      $error("bad sequence");
      $finish;
    end
    $display("reset: sequence core from an unknown start");
    step = "core";

    // Assert core_rst_n, release it off an edge, and run on
    #(7.1);
    $display("reset: before it bin_valid %b bin_tone %b", bin_valid, bin_tone);
    core_rst_n = 1'b0;
    #(0.5);
    core_checked = 1'b1;
    repeat (8) @(posedge core_clk);
    #(1.9);
    core_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    @(negedge core_clk);
    $display("reset: core, then bin_valid %b bin_tone %b, %0d unknown samples", bin_valid, bin_tone, step_unknown);
    unknown = step_unknown;

    if (unknown) begin
      $display("FAIL reset: %0d unknown samples of the control outputs in sequence core", unknown);
      $error("unknown control outputs after reset");
    end else begin
      $display("PASS reset: sequence core, no control output unknown");
    end
    $finish;
  end

endmodule
