// Top reset testbench

`timescale 1ns/1ps

module paroquet_rx_reset_tb;

  localparam real CORE_HALF = 3.846;
  localparam real FABRIC_HALF = 10.0;

  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [31:0] scan_out;

  // A domain is checked from its first reset on
  bit core_checked;
  bit fabric_checked;
  int unsigned unknown;
  int unsigned step_unknown;
  string sequence_text;
  string step;

  paroquet_rx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // Run the two clocks apart
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(1.3);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  // Watch the control outputs of every domain that has been reset
  always @(negedge core_clk) begin
    if (core_checked) begin
      check("s_axis_tready", s_axis_tready);
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
  end

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      if (step_unknown < 4) $display("reset: %s is %b at %0t ps after %s", name, value, $time, step);
      step_unknown++;
    end
  endfunction

  // Assert one step's resets, release them off any edge, and run on
  task automatic apply(string which);
    #(7.1);
    $display("reset: before %s s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ahb_hreadyout %b ahb_hresp %b",
             which, s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp);
    step = which;
    step_unknown = 0;
    if (which == "core" || which == "both") core_rst_n = 1'b0;
    if (which == "fabric" || which == "both") fabric_rst_n = 1'b0;
    #(0.5);
    if (which == "core" || which == "both") core_checked = 1'b1;
    if (which == "fabric" || which == "both") fabric_checked = 1'b1;
    repeat (8) @(posedge fabric_clk);
    #(4.9);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (60) @(posedge fabric_clk);
    @(negedge fabric_clk);
    $display("reset: %s, then s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ahb_hreadyout %b ahb_hresp %b, %0d unknown samples",
             which, s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, step_unknown);
    if (!core_checked) $display("reset: core domain not reset yet, its outputs not checked");
    if (!fabric_checked) $display("reset: fabric domain not reset yet, its outputs not checked");
    unknown += step_unknown;
  endtask

  initial begin
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    unknown = 0;
    if (!$value$plusargs("sequence=%s", sequence_text)) sequence_text = "both";
    $display("reset: sequence %s from an unknown start", sequence_text);

    // Apply each named reset in turn
    begin
      string name;
      name = "";
      for (int i = 0; i <= sequence_text.len(); i++) begin
        if (i == sequence_text.len() || sequence_text[i] == ",") begin
          if (name != "core" && name != "fabric" && name != "both") begin
            $display("FAIL reset: unknown step '%s'", name);
            $error("bad sequence");
            $finish;
          end
          apply(name);
          name = "";
        end else begin
          name = {name, string'(sequence_text[i])};
        end
      end
    end

    if (unknown) begin
      $display("FAIL reset: %0d unknown samples of the control outputs in sequence %s", unknown, sequence_text);
      $error("unknown control outputs after reset");
    end else begin
      $display("PASS reset: sequence %s, no control output unknown", sequence_text);
    end
    $finish;
  end

endmodule
