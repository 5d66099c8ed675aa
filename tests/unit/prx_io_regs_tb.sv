// Register slave testbench

module prx_io_regs_tb;

  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        core_busy = 1'b0;
  logic        buffers_full = 1'b0;
  logic        event_burst_done = 1'b0;
  logic        event_parity_fail = 1'b0;
  logic        event_framing_error = 1'b0;
  logic        event_beat_dropped = 1'b0;
  logic [3:0]  config_passes;
  logic [7:0]  config_llr_scale;

  logic        fabric_pin_n = 1'b0;
  logic        core_pin_n = 1'b0;
  logic        fabric_rst_sync_n;
  logic        core_rst_sync_n;

  // Both resets pass through their synchronizers as in the top
  prx_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (fabric_rst_sync_n)
  );

  prx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  prx_regs dut (
    .fabric_rst_n (fabric_rst_sync_n),
    .core_rst_n   (core_rst_sync_n),
    .*
  );

  always #10 fabric_clk = ~fabric_clk;
  always #3.846 core_clk = ~core_clk;

  int errors = 0;
  bit inject = 1'b0;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $realtime);
    errors++;
  endtask

  // Interconnect: only this slave, so the bus ready is its own in its data phase
  logic in_data_phase = 1'b0;

  assign ahb_hready = in_data_phase ? ahb_hreadyout : 1'b1;

  // Transfers are driven at the falling edge and complete at a rising edge
  task automatic address_phase(input logic [11:0] address, input bit write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Wait for the rising edge that ends the current phase
  task automatic phase_end(output logic [31:0] data);
    bit ready;
    do begin
      #1;
      ready = ahb_hready;
      data = ahb_hrdata;
      @(posedge fabric_clk);
      if (ready) begin
        break;
      end
      @(negedge fabric_clk);
    end while (1);
    if (ahb_hresp !== 1'b0) begin
      fail("ERROR response");
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    @(negedge fabric_clk);
    address_phase(address, 1'b1, size);
    phase_end(unused);
    @(negedge fabric_clk);
    idle_bus();
    in_data_phase = 1'b1;
    ahb_hwdata = value;
    phase_end(unused);
    in_data_phase = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    logic [31:0] unused;
    @(negedge fabric_clk);
    address_phase(address, 1'b0, 3'd2);
    phase_end(unused);
    @(negedge fabric_clk);
    idle_bus();
    in_data_phase = 1'b1;
    phase_end(value);
    in_data_phase = 1'b0;
  endtask

  // Write then read with the read's address phase in the write's data phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] value, output logic [31:0] read_back);
    logic [31:0] unused;
    address_phase(address, 1'b1, 3'd2);
    phase_end(unused);
    @(negedge fabric_clk);
    address_phase(address, 1'b0, 3'd2);
    in_data_phase = 1'b1;
    ahb_hwdata = value;
    phase_end(unused);
    @(negedge fabric_clk);
    idle_bus();
    phase_end(read_back);
    in_data_phase = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] got;
    ahb_read(address, got);
    if (got !== value) begin
      fail($sformatf("read of %03h gave %08h, expected %08h", address, got, value));
    end
  endtask

  function automatic logic [3:0] saturate(input logic [3:0] passes);
    return (passes == 4'd0) ? 4'd1 : (passes > 4'd8) ? 4'd8 : passes;
  endfunction

  // The core may capture a configuration word only after it has been
  // stable for a core cycle, and the fabric likewise for the status word.
  realtime config_hold_change = 0.0;
  realtime status_hold_change = 0.0;
  realtime stable_needed;

  always @(dut.config_hold) begin
    config_hold_change = $realtime;
  end

  always @(dut.status_hold) begin
    status_hold_change = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && dut.core_settled && dut.config_armed && dut.config_req_seen != dut.config_ack) begin
      if ($realtime - config_hold_change < stable_needed) begin
        fail("core captured a configuration word that was changing");
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_sync_n && dut.fabric_settled && dut.status_armed && dut.status_req_seen != dut.status_ack) begin
      if ($realtime - status_hold_change < 7.7) begin
        fail("fabric captured a status word that was changing");
      end
    end
  end

  // The core copy is always a whole word that was written
  logic [11:0] allowed [$];

  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      if ($isunknown({config_passes, config_llr_scale})) begin
        fail("configuration copy unknown");
      end else if (allowed.size() != 0) begin
        automatic bit found = 1'b0;
        foreach (allowed[i]) begin
          found |= allowed[i] == {config_llr_scale, config_passes};
        end
        if (!found) begin
          fail($sformatf("core took configuration %02h %0d, never written", config_llr_scale, config_passes));
        end
      end
    end
  end

  task automatic pulse_events(input int bursts, input int parity, input int framing, input int dropped);
    int most;
    most = bursts;
    most = (parity > most) ? parity : most;
    most = (framing > most) ? framing : most;
    most = (dropped > most) ? dropped : most;
    for (int n = 0; n < most; n++) begin
      @(negedge core_clk);
      event_burst_done = n < bursts;
      event_parity_fail = n < parity;
      event_framing_error = n < framing;
      event_beat_dropped = n < dropped;
    end
    @(negedge core_clk);
    event_burst_done = 1'b0;
    event_parity_fail = 1'b0;
    event_framing_error = 1'b0;
    event_beat_dropped = 1'b0;
  endtask

  task automatic expect_counters(input int bursts, input int parity, input int framing, input int dropped);
    expect_read(12'h008, 32'(bursts));
    expect_read(12'h00c, 32'(parity));
    expect_read(12'h010, 32'(framing));
    expect_read(12'h014, 32'(dropped));
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  initial begin
    logic [31:0] value;
    inject = $test$plusargs("inject");
    stable_needed = inject ? 1000.0 : 7.7;
    $display("register test");

    // Power-up with both resets
    #95;
    core_pin_n = 1'b1;
    fabric_pin_n = 1'b1;
    $display("reset values and every register");
    expect_read(12'h000, 32'h0000_4006);
    expect_read(12'h004, 32'h0040_0600);
    expect_counters(0, 0, 0, 0);
    expect_read(12'h018, 32'h5052_0001);
    expect_read(12'h01c, 32'h0);
    expect_read(12'h100, 32'h0);
    expect_read(12'hffc, 32'h0);
    if (config_passes !== 4'd6 || config_llr_scale !== 8'h40) begin
      fail("core configuration not at reset values");
    end

    $display("writes to read-only and unmapped addresses are ignored");
    ahb_write(12'h004, 32'hffff_ffff);
    ahb_write(12'h018, 32'h0);
    ahb_write(12'h008, 32'h1234);
    ahb_write(12'h020, 32'h1234);
    expect_read(12'h004, 32'h0040_0600);
    expect_read(12'h018, 32'h5052_0001);
    expect_read(12'h008, 32'h0);
    expect_read(12'h000, 32'h0000_4006);

    $display("saturation of PASSES for every value");
    for (int p = 0; p < 16; p++) begin
      ahb_write(12'h000, {16'd0, 8'h40, 4'd0, 4'(p)});
      expect_read(12'h000, {16'd0, 8'h40, 4'd0, saturate(4'(p))});
    end

    $display("byte and halfword writes");
    ahb_write(12'h000, 32'h0000_2205, 3'd2);
    ahb_write(12'h001, 32'h0000_7700, 3'd0);
    expect_read(12'h000, 32'h0000_7705);
    ahb_write(12'h000, 32'h0000_ff0c, 3'd0);
    expect_read(12'h000, 32'h0000_7708);
    ahb_write(12'h002, 32'hffff_0000, 3'd1);
    expect_read(12'h000, 32'h0000_7708);
    ahb_write(12'h000, 32'h0000_1103, 3'd1);
    expect_read(12'h000, 32'h0000_1103);
    ahb_write(12'h003, 32'h0200_0000, 3'd0);
    expect_read(12'h000, 32'h0000_1103);

    $display("core copy and STATUS follow CONFIG");
    wait_fabric(20);
    if (config_passes !== 4'd3 || config_llr_scale !== 8'h11) begin
      fail("core configuration did not follow CONFIG");
    end
    core_busy = 1'b1;
    buffers_full = 1'b1;
    wait_fabric(20);
    expect_read(12'h004, 32'h0011_0303);
    core_busy = 1'b0;
    buffers_full = 1'b0;

    $display("counters");
    pulse_events(5, 2, 3, 40);
    wait_fabric(20);
    expect_counters(5, 2, 3, 40);

    $display("write and read back in the first and second fabric cycles after the fabric reset, release swept over the period");
    for (int step = 0; step < 10; step++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [3:0] passes;
        passes = 4'(1 + (step + slot) % 8);
        @(posedge fabric_clk);
        #3;
        fabric_pin_n = 1'b0;
        allowed = '{12'h113, 12'h406, {8'h20 + 8'(step), passes}};
        #(37.0 + 2.0 * step);
        fabric_pin_n = 1'b1;
        @(negedge fabric_clk);
        if (slot == 1) begin
          @(negedge fabric_clk);
        end
        ahb_write_read(12'h000, {16'd0, 8'h20 + 8'(step), 4'd0, passes}, value);
        if (value !== {16'd0, 8'h20 + 8'(step), 4'd0, passes}) begin
          fail($sformatf("read-back after fabric reset gave %08h", value));
        end
        expect_counters(5, 2, 3, 40);
        wait_fabric(30);
        if (config_passes !== passes) begin
          fail("core did not take the write made after the fabric reset");
        end
        ahb_write(12'h000, 32'h0000_1103);
        allowed.delete();
        wait_fabric(30);
      end
    end

    $display("fabric reset while the core captures, swept over the handshake");
    for (int delay = 0; delay < 24; delay++) begin
      allowed = '{12'h113, 12'h406};
      @(dut.config_req);
      #(1.3 * delay);
      fabric_pin_n = 1'b0;
      #(5.0 + delay);
      fabric_pin_n = 1'b1;
      wait_fabric(40);
      if (config_passes !== 4'd6 || config_llr_scale !== 8'h40) begin
        fail("core did not take the reset configuration");
      end
      expect_counters(5, 2, 3, 40);
      ahb_write(12'h000, 32'h0000_1103);
      wait_fabric(30);
    end
    allowed.delete();

    $display("core reset alone, counters right after it and one round later");
    pulse_events(1, 1, 1, 1);
    wait_fabric(20);
    expect_counters(6, 3, 4, 41);
    @(negedge core_clk);
    core_pin_n = 1'b0;
    #50;
    core_pin_n = 1'b1;
    ahb_read(12'h008, value);
    $display("  BURSTS in the first read after the core reset: %0d", value);
    if (value != 32'd6 && value != 32'd0) begin
      fail("counter neither old nor cleared");
    end
    wait_fabric(20);
    expect_counters(0, 0, 0, 0);
    if (config_passes !== 4'd3 || config_llr_scale !== 8'h11) begin
      fail("core did not copy CONFIG again after its reset");
    end
    expect_read(12'h000, 32'h0000_1103);

    $display("core reset swept over the status handshake");
    for (int delay = 0; delay < 16; delay++) begin
      pulse_events(delay + 1, 0, 0, 0);
      @(dut.status_req);
      #(2.9 * delay);
      core_pin_n = 1'b0;
      #(4.0 + delay);
      core_pin_n = 1'b1;
      wait_fabric(20);
      expect_counters(0, 0, 0, 0);
    end

    if (errors == 0) begin
      $display("PASS prx_io_regs_tb");
    end else begin
      $display("FAIL prx_io_regs_tb: %0d errors", errors);
      $error("register test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL prx_io_regs_tb: timeout");
    $error("register test timed out");
    $finish;
  end

endmodule
