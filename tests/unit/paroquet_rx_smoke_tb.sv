// Paroquet-RX smoke and trace bench

`timescale 1ns/1ps

module paroquet_rx_smoke_tb #(
  parameter int LANES = 4
);

  localparam int BUDGET = 7 * 4096 / LANES + 1200;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 1024;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [31:0] scan_out;

  localparam int VECTORS = 4;
  localparam int RECORDS = 64;
  localparam int RECORD_WORDS = 14;

  logic [71:0] beats [MAX_BEATS];
  logic [31:0] expected [MAX_WORDS];
  logic [63:0] samples [VECTORS * 1024];
  logic [31:0] records [RECORDS * RECORD_WORDS];

  string       beats_file;
  string       blocks_file;
  string       trace_file;
  string       folder;
  string       samples_name;
  string       records_name;
  int          first_vector;
  int          blocks;
  int          passes;
  int          llr_scale;
  int          period;
  int          beat_count;
  int          trace_handle;
  int          cycle;
  int          received;
  int          mismatches;
  int          worst_cycles;
  int          last_beat_cycle [MAX_WORDS];
  int          bursts_sent;
  int          bursts_queued;

  paroquet_rx #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  always #3.846 core_clk = ~core_clk;
  always #10.0 fabric_clk = ~fabric_clk;

  // Count core cycles and write the port trace
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (trace_handle != 0) begin
      $fwrite(trace_handle, "%0d %b %b %b %h %b %h %b %h\n", cycle, s_axis_tready, m_axis_tvalid,
              m_axis_tlast, m_axis_tdata, ahb_hreadyout, ahb_hrdata, ahb_hresp, scan_out);
    end
  end

  // Note the cycle of each burst's TLAST beat
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      last_beat_cycle[bursts_sent] <= cycle;
      bursts_sent <= bursts_sent + 1;
    end
  end

  // Check every output beat against the model
  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (received >= MAX_WORDS || m_axis_tdata !== expected[received]
          || m_axis_tlast !== (received % 9 == 8)) begin
        mismatches <= mismatches + 1;
        $display("block %0d beat %0d: got %h last %b, expected %h", received / 9, received % 9,
                 m_axis_tdata, m_axis_tlast, expected[received]);
      end
      if (m_axis_tlast) begin
        $display("block %0d done in cycle %0d, %0d cycles after its last beat, status %h",
                 received / 9, cycle, cycle - last_beat_cycle[received / 9], m_axis_tdata);
        if (cycle - last_beat_cycle[received / 9] > worst_cycles) begin
          worst_cycles <= cycle - last_beat_cycle[received / 9];
        end
      end
      received <= received + 1;
    end
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) @(posedge fabric_clk);
  endtask

  initial begin
    cycle = 0;
    received = 0;
    mismatches = 0;
    worst_cycles = 0;
    trace_handle = 0;
    bursts_sent = 0;
    bursts_queued = 0;
    if (!$value$plusargs("passes=%d", passes)) passes = 6;
    if (!$value$plusargs("llr_scale=%d", llr_scale)) llr_scale = 64;
    if (!$value$plusargs("period=%d", period)) period = BUDGET;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/top";
    if (!$value$plusargs("samples=%s", samples_name)) samples_name = "samples.hex";
    if (!$value$plusargs("records=%s", records_name)) records_name = "blocks.hex";
    if (!$value$plusargs("first_vector=%d", first_vector)) first_vector = 0;
    if ($value$plusargs("trace=%s", trace_file)) trace_handle = $fopen(trace_file, "w");

    // Mark unused entries, because a two-state simulator reads X as zero
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = {1'b1, 71'd0};
    for (int i = 0; i < MAX_WORDS; i++) expected[i] = 'x;
    for (int i = 0; i < RECORDS * RECORD_WORDS; i++) records[i] = '1;

    // Take a stream and its blocks, or good bursts of the vectors and their records
    if ($value$plusargs("beats=%s", beats_file) && $value$plusargs("blocks_file=%s", blocks_file)
        && $value$plusargs("blocks=%d", blocks)) begin
      $readmemh(beats_file, beats);
      $readmemh(blocks_file, expected);
    end else if ($value$plusargs("bursts=%d", blocks)) begin
      beats_file = {folder, "/", samples_name};
      $readmemh(beats_file, samples);
      $readmemh({folder, "/", records_name}, records);
      for (int burst = 0; burst < blocks; burst++) begin
        int record;
        record = -1;
        for (int r = 0; r < RECORDS; r++) begin
          if (records[r * RECORD_WORDS] == 32'(first_vector + burst % VECTORS) && records[r * RECORD_WORDS + 1] == 32'(passes)
              && records[r * RECORD_WORDS + 2] == 32'(llr_scale) && records[r * RECORD_WORDS + 3] == 32'd1024) begin
            record = r;
          end
        end
        if (record < 0) $fatal(1, "FAIL: no record for vector %0d", first_vector + burst % VECTORS);
        for (int beat = 0; beat < 1024; beat++) begin
          beats[burst * 1024 + beat] = {3'b000, beat == 1023, 4'(beat / 64), samples[(burst % VECTORS) * 1024 + beat]};
        end
        for (int word = 0; word < 8; word++) begin
          expected[burst * 9 + word] = records[record * RECORD_WORDS + 4 + word];
        end
        expected[burst * 9 + 8] = {16'(burst), records[record * RECORD_WORDS + 12][15:7], 3'b000, 4'(passes)};
      end
    end else begin
      $fatal(1, "FAIL: give +bursts=, or +beats=, +blocks_file= and +blocks=");
    end
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count][71] !== 1'b1) beat_count++;
    $display("smoke: %0d beats from %s, %0d blocks expected, passes %0d, LLR_SCALE %0d",
             beat_count, beats_file, blocks, passes, llr_scale);

    // Release both resets
    repeat (5) @(posedge fabric_clk);
    core_rst_n <= 1'b1;
    fabric_rst_n <= 1'b1;
    repeat (10) @(posedge fabric_clk);

    // Write CONFIG when the case needs another than the reset value
    if (passes != 6 || llr_scale != 64) begin
      ahb_write(12'h000, {16'd0, 8'(llr_scale), 4'd0, 4'(passes)});
    end
    repeat (60) @(posedge core_clk);

    // Send a burst every period, one beat a cycle
    fork
      begin
        int start;
        start = cycle;
        for (int i = 0; i < beat_count; i++) begin
          s_axis_tdata <= beats[i][63:0];
          s_axis_tuser <= beats[i][67:64];
          s_axis_tlast <= beats[i][68];
          s_axis_tvalid <= 1'b1;
          @(posedge core_clk);
          while (!s_axis_tready) @(posedge core_clk);
          if (beats[i][68]) begin
            bursts_queued++;
            s_axis_tvalid <= 1'b0;
            while (cycle < start + bursts_queued * period) @(posedge core_clk);
          end
        end
        s_axis_tvalid <= 1'b0;
      end
      begin
        while (received < 9 * blocks && cycle < (blocks + 2) * period + 20000) @(posedge core_clk);
      end
    join_any
    wait (received >= 9 * blocks || cycle >= (blocks + 2) * period + 20000);
    repeat (20) @(posedge core_clk);

    if (trace_handle != 0) $fclose(trace_handle);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE burst_cycles %0d", worst_cycles);
    $display("smoke: %0d of %0d beats received, %0d mismatching", received, 9 * blocks, mismatches);
    if (received != 9 * blocks || mismatches != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "FAIL: smoke");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
