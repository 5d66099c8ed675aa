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
  logic        core_rst_fabric_n;
  logic        fabric_rst_core_n;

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

  prx_reset_sync u_core_reset_fabric_sync (
    .clk       (fabric_clk),
    .rst_in_n  (core_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_fabric_n)
  );

  prx_reset_sync u_fabric_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (fabric_pin_n),
    .scan_mode (1'b0),
    .rst_out_n (fabric_rst_core_n)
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
    if (core_rst_sync_n && dut.config_take) begin
      if ($realtime - config_hold_change < stable_needed) begin
        fail("core captured a configuration word that was changing");
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_sync_n && dut.status_take) begin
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

  // Release the core pin after a set time, whatever the bus is doing
  event core_release;
  realtime core_release_wait = 0.0;

  always @(core_release) begin
    #(core_release_wait);
    core_pin_n = 1'b1;
  end

  // Count wait states while the slave must answer at once
  bit ready_watch = 1'b0;
  int wait_states = 0;

  always @(posedge fabric_clk) begin
    if (ready_watch && ahb_hreadyout !== 1'b1) begin
      wait_states++;
    end
  end

  // Time the first status copy after each core release made with the fabric up
  realtime core_rise_time = 0.0;
  realtime longest_first_copy = 0.0;
  bit copy_pending = 1'b0;

  always @(posedge core_pin_n) begin
    core_rise_time = $realtime;
    copy_pending = fabric_pin_n === 1'b1 && dut.fabric_settled === 1'b1;
  end

  always @(negedge fabric_pin_n) begin
    copy_pending = 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (copy_pending && dut.status_take) begin
      copy_pending = 1'b0;
      if ($realtime - core_rise_time > longest_first_copy) begin
        longest_first_copy = $realtime - core_rise_time;
      end
    end
  end

  // Record every change of the core copy while watched
  bit config_watch = 1'b0;
  logic [11:0] config_last;
  logic [11:0] config_words [$];
  realtime config_times [$];

  always @(posedge core_clk) begin
    if (config_watch && {config_llr_scale, config_passes} !== config_last) begin
      config_last = {config_llr_scale, config_passes};
      config_words.push_back(config_last);
      config_times.push_back($realtime);
    end
  end

  // Most fabric edges from the fabric pin's release to ahb_hreadyout high
  localparam int HoldBound = 20;

  // Start a read before the first fabric edge after the release and count
  // the edges until ahb_hreadyout is high
  task automatic held_read(input logic [11:0] address, output logic [31:0] value, output int ready_edge);
    int edges;
    address_phase(address, 1'b0, 3'd2);
    @(posedge fabric_clk);
    edges = 1;
    @(negedge fabric_clk);
    idle_bus();
    in_data_phase = 1'b1;
    while (ahb_hreadyout !== 1'b1 && edges < 2000) begin
      @(posedge fabric_clk);
      edges++;
      @(negedge fabric_clk);
    end
    ready_edge = edges;
    value = ahb_hrdata;
    @(posedge fabric_clk);
    in_data_phase = 1'b0;
  endtask

  // Wait for a fabric edge that puts an instant offset from it into one
  // fifth of the core period
  task automatic align_to_core(input realtime offset, input int fifth);
    longint phase;
    do begin
      @(posedge fabric_clk);
      phase = longint'(($realtime + offset) * 1000.0) - 64'd3846;
      phase = phase % 64'd7692;
      if (phase < 0) begin
        phase += 64'd7692;
      end
    end while (int'(phase * 5 / 64'd7692) != fifth);
  endtask

  // Return the reads of a core in reset
  function automatic logic [31:0] reset_value(input logic [11:0] address);
    return (address == 12'h004) ? 32'h0040_0600 : 32'h0;
  endfunction

  // Check the held ID read and keep the longest hold
  task automatic check_held_read(input logic [31:0] value, input int ready_edge, inout int longest);
    if (value !== 32'h5052_0001) begin
      fail($sformatf("ID read after the fabric reset gave %08h", value));
    end
    if (ready_edge > HoldBound) begin
      fail($sformatf("ID read held %0d fabric cycles after the fabric pin's release, bound %0d", ready_edge, HoldBound));
    end
    if (ready_edge > longest) begin
      longest = ready_edge;
    end
  endtask

  initial begin
    logic [31:0] value;
    int longest_in_reset;
    int longest_running;
    int longest_near;
    realtime longest_near_offset;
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

    $display("ID read in the first fabric cycle after a fabric reset inside a long core reset, fabric release swept over its period");
    longest_in_reset = 0;
    longest_running = 0;
    longest_near = 0;
    longest_near_offset = 0.0;
    ahb_write(12'h000, 32'h0000_1103);
    for (int point = 0; point < 20; point++) begin
      int ready_edge;
      int lead;
      logic [11:0] address;
      lead = 4 + (point * 7) % 17;

      // Load counters for the core reset to clear
      pulse_events(3, 2, 1, 4);
      core_busy = 1'b1;
      buffers_full = 1'b1;
      wait_fabric(20);

      // Lower the core pin, then the fabric pin 4 to 20 cycles later
      @(posedge fabric_clk);
      #7.3;
      core_pin_n = 1'b0;
      core_busy = 1'b0;
      buffers_full = 1'b0;
      repeat (lead) @(posedge fabric_clk);
      #3.1;
      fabric_pin_n = 1'b0;

      // Release the fabric alone and hold the core 1,000 fabric cycles more
      repeat (6) @(posedge fabric_clk);
      #(0.5 + point);
      fabric_pin_n = 1'b1;
      core_release_wait = 20003.3;
      -> core_release;
      held_read(12'h018, value, ready_edge);
      check_held_read(value, ready_edge, longest_in_reset);

      // Read the reset values with no wait state, in the core reset and after it
      ready_watch = 1'b1;
      wait_states = 0;
      address = 12'h004;
      while (core_pin_n !== 1'b1) begin
        expect_read(address, reset_value(address));
        address = (address == 12'h014) ? 12'h004 : address + 12'h004;
      end
      for (int n = 0; n < 30; n++) begin
        expect_read(address, reset_value(address));
        address = (address == 12'h014) ? 12'h004 : address + 12'h004;
      end
      expect_read(12'h000, 32'h0000_4006);
      ready_watch = 1'b0;
      if (wait_states != 0) begin
        fail($sformatf("%0d wait states after the held read, core reset lead %0d", wait_states, lead));
      end
      ahb_write(12'h000, 32'h0000_1103);
    end
    $display("  core in reset: ahb_hreadyout high at most %0d fabric cycles after the fabric pin's release", longest_in_reset);

    $display("ID read in the first fabric cycle after a fabric reset alone, release swept over both clocks");

    // Give the core counters that a fabric reset must keep
    pulse_events(9, 8, 7, 6);
    wait_fabric(20);
    for (int point = 0; point < 50; point++) begin
      int ready_edge;
      realtime phase;
      phase = 0.5 + 2.0 * (point % 10);

      // Put the release into each fifth of the core period in turn
      align_to_core(120.0 + phase, point / 10);
      #3.1;
      fabric_pin_n = 1'b0;
      repeat (6) @(posedge fabric_clk);
      #(phase);
      fabric_pin_n = 1'b1;
      held_read(12'h018, value, ready_edge);
      check_held_read(value, ready_edge, longest_running);

      // Read the core's counters and STATUS with no wait state
      ready_watch = 1'b1;
      wait_states = 0;
      expect_counters(9, 8, 7, 6);
      ahb_read(12'h004, value);
      if (value !== 32'h0011_0300 && value !== 32'h0040_0600) begin
        fail($sformatf("STATUS after a fabric reset alone gave %08h", value));
      end
      ready_watch = 1'b0;
      if (wait_states != 0) begin
        fail($sformatf("%0d wait states after the held read, fabric reset alone", wait_states));
      end
      ahb_write(12'h000, 32'h0000_1103);
      wait_fabric(20);
    end
    $display("  core running: ahb_hreadyout high at most %0d fabric cycles after the fabric pin's release", longest_running);

    $display("ID read in the first fabric cycle after both resets, core released from 100 ns before to 316 ns after the fabric");
    for (int point = 0; point < 55; point++) begin
      int ready_edge;
      realtime phase;
      realtime offset;
      logic [11:0] address;
      phase = 0.5 + 2.0 * ((point * 3) % 10);
      offset = -100.0 + 7.7 * point;

      // Load counters and CONFIG for the resets to clear
      pulse_events(2, 1, 1, 1);
      ahb_write(12'h000, 32'h0000_1103);
      wait_fabric(20);

      // Lower both pins, core first, and schedule the core release
      @(posedge fabric_clk);
      #7.3;
      core_pin_n = 1'b0;
      repeat (4) @(posedge fabric_clk);
      #3.1;
      fabric_pin_n = 1'b0;
      core_release_wait = 116.9 + phase + offset;
      -> core_release;
      repeat (6) @(posedge fabric_clk);
      #(phase);
      fabric_pin_n = 1'b1;
      held_read(12'h018, value, ready_edge);
      if (ready_edge > longest_near) begin
        longest_near_offset = offset;
      end
      check_held_read(value, ready_edge, longest_near);

      // Read the reset values with no wait state, across the core release
      ready_watch = 1'b1;
      wait_states = 0;
      address = 12'h004;
      for (int n = 0; n < 20; n++) begin
        expect_read(address, reset_value(address));
        address = (address == 12'h014) ? 12'h004 : address + 12'h004;
      end
      ready_watch = 1'b0;
      if (wait_states != 0) begin
        fail($sformatf("%0d wait states after the held read, core released %0.1f ns from the fabric", wait_states, offset));
      end
    end
    $display("  core released near the fabric: ahb_hreadyout high at most %0d fabric cycles after the fabric pin's release (core %0.1f ns from it)",
             longest_near, longest_near_offset);

    $display("fabric reset at a configuration reload with a mixed holding register, swept over the handshake");

    // Have the core hold PASSES 8
    ahb_write(12'h000, 32'h0000_4008);
    wait_fabric(30);
    for (int point = 0; point < 22; point++) begin
      realtime release_time;
      logic [11:0] mixed;
      bit stray;
      mixed = (point % 2 == 1) ? 12'h7ff : 12'h000;
      if ({config_llr_scale, config_passes} !== 12'h408) begin
        fail("core copy not at PASSES 8 before the fabric reset");
      end

      // Wait until the core has taken the word, then sweep to the reload edge
      if (point < 16) begin
        @(posedge dut.config_ack);
        #(0.4 + 2.5 * point);
      end else begin
        @(posedge dut.config_req);
        wait (dut.config_ack_seen === 1'b1);
        #(0.3 + 3.9 * (point - 16));
      end
      if (dut.config_req !== 1'b1) begin
        fail("fabric reset came after the reload edge");
      end

      // Reset the fabric and mix the holding register
      // Simulation has no setup window, so the force stands in for a reload
      // that the reset catches halfway, each bit old or new.
      fabric_pin_n = 1'b0;
      force dut.config_hold = mixed;
      #0.01;
      release dut.config_hold;
      config_last = 12'h408;
      config_words.delete();
      config_times.delete();
      config_watch = 1'b1;
      repeat (6) @(posedge fabric_clk);
      #(3.7 + 2.3 * (point % 7));
      fabric_pin_n = 1'b1;
      release_time = $realtime;
      wait_fabric(40);
      config_watch = 1'b0;

      // Check PASSES 8 until a round after the reset, then the reset word
      stray = 1'b0;
      foreach (config_words[i]) begin
        stray |= config_words[i][3:0] == 4'd0 || config_words[i][3:0] > 4'd8;
      end
      if (stray) begin
        fail($sformatf("core took PASSES outside 1 to 8 after a fabric reset, mixed word %03h", mixed));
      end
      if (config_words.size() == 0) begin
        fail("core never took the reset configuration");
      end else if (config_words[0] !== 12'h406 || config_times[0] < release_time) begin
        fail($sformatf("core copy went from 408 to %03h %0.1f ns after the fabric release", config_words[0], config_times[0] - release_time));
      end else if (config_words.size() > 1) begin
        fail("core copy changed more than once after a fabric reset");
      end
      ahb_write(12'h000, 32'h0000_4008);
      wait_fabric(30);
    end

    $display("core reset at a status reload with a mixed holding register, swept over the handshake");
    ahb_write(12'h000, 32'h0000_4006);
    for (int point = 0; point < 13; point++) begin
      logic [11:0] address;
      logic [31:0] previous;
      realtime reset_time;
      logic [11:0] bad_address;
      logic [31:0] bad_value;
      int bad_reads;

      // Fill the counters to 0x0FFF and let the fabric copy them
      pulse_events(4095, 4095, 4095, 4095);
      core_busy = 1'b1;
      buffers_full = 1'b1;
      wait_fabric(20);
      expect_read(12'h004, 32'h0040_0603);
      expect_counters(4095, 4095, 4095, 4095);

      // Wait until the fabric has taken the word, then sweep to the reload edge
      if (point < 8) begin
        @(posedge dut.status_ack);
        #(0.3 + 1.9 * point);
      end else begin
        @(posedge dut.status_req);
        wait (dut.status_ack_seen === 1'b1);
        #(0.2 + 1.85 * (point - 8));
      end
      if (dut.status_req !== 1'b1) begin
        fail("core reset came after the reload edge");
      end

      // Reset the core and mix the holding register
      core_pin_n = 1'b0;
      reset_time = $realtime;
      core_busy = 1'b0;
      buffers_full = 1'b0;
      force dut.status_hold = {1'b0, 1'b1, 8'h40, 4'd6, {4{16'h1fff}}};
      #0.01;
      release dut.status_hold;
      core_release_wait = 120.0 + 3.7 * point;
      -> core_release;

      // Accept the old copy only from reads that end within 100 ns of the
      // assertion, and the reset values from any read
      ready_watch = 1'b1;
      wait_states = 0;
      bad_reads = 0;
      address = 12'h004;
      for (int n = 0; n < 30; n++) begin
        previous = (address == 12'h004) ? 32'h0040_0603 : 32'h0000_0fff;
        ahb_read(address, value);
        if ($realtime - reset_time >= 100.0) begin
          previous = reset_value(address);
        end
        if (value !== previous && value !== reset_value(address)) begin
          if (bad_reads == 0) begin
            bad_address = address;
            bad_value = value;
          end
          bad_reads++;
        end
        address = (address == 12'h014) ? 12'h004 : address + 12'h004;
      end
      ready_watch = 1'b0;
      if (bad_reads != 0) begin
        fail($sformatf("%0d of 30 reads after a core reset gave a word other than the old copy or the reset values, first %03h = %08h",
                       bad_reads, bad_address, bad_value));
      end
      if (wait_states != 0) begin
        fail($sformatf("%0d wait states during a core reset alone", wait_states));
      end
    end
    $display("  longest from the core pin's release to the first status copy: %0.1f ns (%0.1f fabric cycles)",
             longest_first_copy, longest_first_copy / 20.0);

    if (errors == 0) begin
      $display("PASS prx_io_regs_tb");
    end else begin
      $display("FAIL prx_io_regs_tb: %0d errors", errors);
      $error("register test failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL prx_io_regs_tb: timeout");
    $error("register test timed out");
    $finish;
  end

endmodule
