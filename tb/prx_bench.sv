// Paroquet-RX bench

`timescale 1ns/1ps

module prx_bench #(
  parameter int LANES = 4
) (
  output logic        core_clk,
  output logic        core_rst_n,
  output logic        fabric_clk,
  output logic        fabric_rst_n,
  output logic [63:0] s_axis_tdata,
  output logic [3:0]  s_axis_tuser,
  output logic        s_axis_tlast,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tlast,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp,
  output logic        scan_en,
  output logic        scan_mode,
  output logic [31:0] scan_in,
  input  logic [31:0] scan_out
);

  // Sizes and bounds from the interface specification
  localparam int BURST_BEATS = 1024;
  localparam int BLOCK_BEATS = 9;
  localparam int BUDGET_CYCLES = 7 * 4096 / LANES + 1200;
  localparam int CONFIG_BOUND = 40;
  localparam int START_BOUND = 4;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_PHASE = 3.37;

  // A status copy is at most one round (300 ns) old, plus the read's own data phase
  localparam int ROUND_CYCLES = 45;

  // A block may be counted before its first beat shows, while it is formed
  localparam int FORM_CYCLES = 30;

  // The input may settle its ready this many cycles after a reset or a closed burst
  localparam int READY_SETTLE = 4;

  localparam logic [11:0] ADDR_CONFIG = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BURSTS = 12'h008;
  localparam logic [11:0] ADDR_PARITY_FAILS = 12'h00C;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_DROPPED_BEATS = 12'h014;
  localparam logic [11:0] ADDR_ID = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5052_0001;
  localparam logic [3:0] RESET_PASSES = 4'd6;
  localparam logic [7:0] RESET_SCALE = 8'h40;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int NEVER = 32'h3fff_ffff;

  // Counter event kinds
  localparam int KIND_BURST = 1;
  localparam int KIND_PARITY = 2;
  localparam int KIND_FRAMING = 4;
  localparam int KIND_DROPPED = 8;

  // Run state
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int errors;
  int core_cycle;
  int watchdog_cycles;
  real core_period;
  bit bench_ready;

  // Reference vectors: four good bursts with records of their blocks, and
  // the model's malformed stream with its blocks
  localparam int INPUT_VECTORS = 0;
  localparam int INPUT_MALFORMED = 1;
  localparam int VECTORS = 4;
  localparam int CRAFTED = 4;
  localparam int SWEEP = 5;
  localparam int SWEEP_VECTORS = 4;
  localparam int SWEEP_PASSES = 2;
  localparam logic [7:0] SWEEP_SCALE = 8'h40;
  localparam int SOFT = SWEEP + SWEEP_VECTORS;
  localparam int MAX_RECORDS = 64;
  localparam int RECORD_WORDS = 14;
  localparam int MALFORMED_LIMIT = 8192;
  localparam int MALFORMED_BURSTS = 6;
  localparam int MALFORMED_DROPPED = 36;
  localparam logic [68:0] NO_BEAT = '1;
  localparam int JUNK = 16'hFFFF;

  logic [63:0] sample_memory [(SOFT + 1) * BURST_BEATS];
  logic [31:0] record_memory [MAX_RECORDS * RECORD_WORDS];
  logic [68:0] malformed_beats [MALFORMED_LIMIT];
  logic [31:0] malformed_blocks [MALFORMED_BURSTS * BLOCK_BEATS];
  int record_count;
  int malformed_length;
  int malformed_first [MALFORMED_BURSTS];
  int malformed_last [MALFORMED_BURSTS];
  int malformed_number [MALFORMED_LIMIT];

  // Random numbers of the bench's own, the same in every simulator
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_percent();
    return int'(random_next() % 100);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    core_period = 7.692;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    core_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // ---------------------------------------------------------------------
  // Reset bookkeeping

  int core_epoch;
  int epoch_assert [$];
  int epoch_release [$];
  int core_edges_since_release;
  int fabric_edges_since_release;
  realtime hreadyout_free_after;
  realtime core_release_time;
  realtime fabric_release_time;

  // Count from 2 in the test mode, where scan_mode bypasses the
  // synchronizers and a domain leaves reset at the pin
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_since_release <= scan_mode ? 2 : 0;
    end else if (core_edges_since_release < NEVER) begin
      core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_edges_since_release <= scan_mode ? 2 : 0;
    end else if (fabric_edges_since_release < NEVER) begin
      fabric_edges_since_release <= fabric_edges_since_release + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Reference vectors

  // A vector's beats carry their hop index and TLAST on beat 1,023
  function automatic logic [68:0] input_beat(int input_id, int index);
    int beat;
    if (input_id == INPUT_MALFORMED) begin
      return malformed_beats[index];
    end
    beat = index % BURST_BEATS;
    return {beat == BURST_BEATS - 1, 4'(beat / 64), sample_memory[index]};
  endfunction

  // Burst number within its input of a beat that is stored, JUNK for a dropped one
  function automatic int input_burst(int input_id, int index);
    if (input_id == INPUT_MALFORMED) begin
      return malformed_number[index];
    end
    return index / BURST_BEATS;
  endfunction

  // Reference block of a burst under one configuration; false where the model gives none
  function automatic bit reference_block(int input_id, int number, int passes, int scale, int length,
                                         output logic [31:0] words [BLOCK_BEATS]);
    if (input_id == INPUT_MALFORMED) begin
      if (passes != 6 || scale != 8'h40) begin
        return 1'b0;
      end
      for (int word = 0; word < BLOCK_BEATS; word++) begin
        words[word] = malformed_blocks[number * BLOCK_BEATS + word];
      end
      return 1'b1;
    end
    for (int record = 0; record < record_count; record++) begin
      if (record_memory[record * RECORD_WORDS] == 32'(number)
          && record_memory[record * RECORD_WORDS + 1] == 32'(passes)
          && record_memory[record * RECORD_WORDS + 2] == 32'(scale)
          && record_memory[record * RECORD_WORDS + 3] == 32'(length)) begin
        for (int word = 0; word < BLOCK_BEATS; word++) begin
          words[word] = record_memory[record * RECORD_WORDS + 4 + word];
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Framing rules of the interface specification, one accepted beat at a time
  localparam int FRAME_TO_HOP0 = 0;
  localparam int FRAME_TO_TLAST = 1;
  localparam int FRAME_BETWEEN = 2;
  localparam int FRAME_IN_BURST = 3;

  function automatic void frame_step(inout int state, inout int beat, inout logic [2:0] flags,
                                     input logic [3:0] user, input logic last,
                                     output bit stored, output bit starts, output bit closes);
    stored = 1'b0;
    starts = 1'b0;
    closes = 1'b0;
    if (state == FRAME_TO_TLAST) begin
      if (last) begin
        state = FRAME_TO_HOP0;
      end
      return;
    end
    if (state == FRAME_TO_HOP0 && user != 4'd0) begin
      return;
    end
    if (state != FRAME_IN_BURST) begin
      state = FRAME_IN_BURST;
      beat = 0;
      flags = 3'b000;
      starts = 1'b1;
    end
    stored = 1'b1;
    if (user != 4'(beat / 64)) begin
      flags[2] = 1'b1;
    end
    if (last && beat < BURST_BEATS - 1) begin
      flags[0] = 1'b1;
      closes = 1'b1;
      state = FRAME_BETWEEN;
    end else if (beat == BURST_BEATS - 1) begin
      closes = 1'b1;
      if (!last) begin
        flags[1] = 1'b1;
        state = FRAME_TO_TLAST;
      end else begin
        state = FRAME_BETWEEN;
      end
    end else begin
      beat++;
    end
  endfunction

  task automatic load_vectors();
    string folder;
    int state;
    int beat;
    int number;
    int dropped;
    logic [2:0] flags;
    bit stored;
    bit starts;
    bit closes;
    folder = "tests/cases/top";
    void'($value$plusargs("vectors=%s", folder));
    for (int index = 0; index < MALFORMED_LIMIT; index++) begin
      malformed_beats[index] = NO_BEAT;
    end
    for (int index = 0; index < MAX_RECORDS * RECORD_WORDS; index++) begin
      record_memory[index] = '1;
    end
    for (int index = 0; index < MALFORMED_BURSTS * BLOCK_BEATS; index++) begin
      malformed_blocks[index] = 32'd0;
    end
    $readmemh({folder, "/samples.hex"}, sample_memory);
    $readmemh({folder, "/crafted.hex"}, sample_memory, CRAFTED * BURST_BEATS);
    $readmemh({folder, "/sweep.hex"}, sample_memory, SWEEP * BURST_BEATS);
    $readmemh({folder, "/soft.hex"}, sample_memory, SOFT * BURST_BEATS);
    $readmemh({folder, "/blocks.hex"}, record_memory);
    $readmemh({folder, "/malformed.beats"}, malformed_beats);
    $readmemh({folder, "/malformed.blocks"}, malformed_blocks);

    // Count the records and check each status word's PASSES
    record_count = 0;
    while (record_count < MAX_RECORDS && record_memory[record_count * RECORD_WORDS] !== '1) begin
      if (record_memory[record_count * RECORD_WORDS + 12][3:0] !== record_memory[record_count * RECORD_WORDS + 1][3:0]) begin
        fail($sformatf("record %0d has status %08x for PASSES %0d", record_count,
                       record_memory[record_count * RECORD_WORDS + 12], record_memory[record_count * RECORD_WORDS + 1]));
      end
      record_count++;
    end
    if (record_count == 0) begin
      fail("no reference records were read");
    end

    // Append the records of the crafted, sweep and soft vectors
    $readmemh({folder, "/crafted.blocks"}, record_memory, record_count * RECORD_WORDS);
    while (record_count < MAX_RECORDS && record_memory[record_count * RECORD_WORDS] !== '1) begin
      record_count++;
    end
    $readmemh({folder, "/sweep.blocks"}, record_memory, record_count * RECORD_WORDS);
    while (record_count < MAX_RECORDS && record_memory[record_count * RECORD_WORDS] !== '1) begin
      record_count++;
    end
    $readmemh({folder, "/soft.blocks"}, record_memory, record_count * RECORD_WORDS);
    while (record_count < MAX_RECORDS && record_memory[record_count * RECORD_WORDS] !== '1) begin
      record_count++;
    end
    for (int vector = SWEEP; vector < SWEEP + SWEEP_VECTORS; vector++) begin
      logic [31:0] words [BLOCK_BEATS];
      if (!reference_block(INPUT_VECTORS, vector, SWEEP_PASSES, SWEEP_SCALE, BURST_BEATS, words)) begin
        fail($sformatf("no record of sweep vector %0d was read", vector));
      end
    end
    begin
      logic [31:0] words [BLOCK_BEATS];
      if (!reference_block(INPUT_VECTORS, SOFT, RESET_PASSES, RESET_SCALE, BURST_BEATS, words)) begin
        fail($sformatf("no record of soft vector %0d was read", SOFT));
      end
    end
    for (int block = 0; block < MALFORMED_BURSTS; block++) begin
      if (malformed_blocks[block * BLOCK_BEATS + 8][3:0] !== 4'd6) begin
        fail($sformatf("malformed block %0d did not load", block));
      end
    end

    // Frame the malformed stream as the specification does, and hold it to the model
    malformed_length = 0;
    while (malformed_length < MALFORMED_LIMIT && malformed_beats[malformed_length] !== NO_BEAT) begin
      malformed_length++;
    end
    state = FRAME_TO_HOP0;
    beat = 0;
    flags = 3'b000;
    number = 0;
    dropped = 0;
    for (int index = 0; index < malformed_length; index++) begin
      frame_step(state, beat, flags, malformed_beats[index][67:64], malformed_beats[index][68], stored, starts, closes);
      malformed_number[index] = stored ? number : JUNK;
      if (!stored) begin
        dropped++;
      end
      if (starts && number < MALFORMED_BURSTS) begin
        malformed_first[number] = index;
      end
      if (closes) begin
        if (number < MALFORMED_BURSTS) begin
          malformed_last[number] = index;
          if (malformed_blocks[number * BLOCK_BEATS + 8][6:4] !== flags) begin
            fail($sformatf("malformed burst %0d: bench framing gives flags %b, the model %b", number, flags,
                           malformed_blocks[number * BLOCK_BEATS + 8][6:4]));
          end
        end
        number++;
      end
    end
    if (number != MALFORMED_BURSTS || dropped != MALFORMED_DROPPED) begin
      fail($sformatf("malformed stream frames as %0d bursts and %0d dropped beats, the model gives %0d and %0d",
                     number, dropped, MALFORMED_BURSTS, MALFORMED_DROPPED));
    end
    $display("vectors from %s: %0d records, malformed stream of %0d beats in %0d bursts",
             folder, record_count, malformed_length, number);
  endtask

  // ---------------------------------------------------------------------
  // Burst descriptors and the scoreboard queue

  localparam int MAX_BURSTS = 256;
  int burst_count;
  int burst_input [MAX_BURSTS];
  int burst_number [MAX_BURSTS];
  int burst_length [MAX_BURSTS];
  logic [2:0] burst_flags [MAX_BURSTS];
  int burst_last_cycle [MAX_BURSTS];
  bit burst_timed [MAX_BURSTS];
  int expect_queue [$];
  int bursts_closed;
  int last_close_cycle;
  bit receiving;
  int sink_count;
  int frame_state;
  int frame_beat;
  logic [2:0] frame_flags;
  int frame_tag;

  // ---------------------------------------------------------------------
  // Sample stream source

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  user;
    logic        last;
    logic [15:0] tag;
  } beat_t;

  beat_t source_queue [$];
  beat_t source_beat;
  beat_t held_beat;
  int source_gap_percent;
  bit source_flush_request;
  bit source_timed;
  int beats_accepted;
  int dropped_total;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    source_gap_percent = 0;
    source_flush_request = 1'b0;
    source_timed = 1'b0;
    beats_accepted = 0;
    dropped_total = 0;
    burst_count = 0;
    frame_state = FRAME_TO_HOP0;
    frame_beat = 0;
    frame_flags = 3'b000;
    frame_tag = JUNK;
    bursts_closed = 0;
    last_close_cycle = -NEVER;
    receiving = 1'b0;
  end

  // Frame each accepted beat, and open a scoreboard entry when a burst closes
  function automatic void source_accept(beat_t beat);
    bit stored;
    bit starts;
    bit closes;
    beats_accepted++;
    frame_step(frame_state, frame_beat, frame_flags, beat.user, beat.last, stored, starts, closes);
    if (!stored) begin
      dropped_total++;
      add_event(KIND_DROPPED, core_cycle, core_cycle);
      return;
    end
    if (starts) begin
      frame_tag = int'(beat.tag);
    end else if (int'(beat.tag) != frame_tag) begin
      frame_tag = JUNK;
    end
    receiving = !closes;
    if (closes) begin
      int tag;
      tag = burst_count % MAX_BURSTS;
      burst_count++;
      burst_input[tag] = (frame_tag == JUNK) ? -1 : frame_tag / BURST_BEATS;
      burst_number[tag] = frame_tag % BURST_BEATS;
      burst_length[tag] = frame_beat + 1;
      burst_flags[tag] = frame_flags;
      burst_last_cycle[tag] = core_cycle;
      burst_timed[tag] = source_timed;
      expect_queue.push_back(tag);
      bursts_closed++;
      last_close_cycle = core_cycle;
    end
  endfunction

  always @(posedge core_clk) begin
    if (bench_ready) begin
      if (s_axis_tvalid && s_axis_tready) begin
        source_accept(source_beat);
      end
      if (source_flush_request) begin
        source_queue.delete();
        s_axis_tvalid <= 1'b0;
        source_flush_request = 1'b0;
      end else if (!s_axis_tvalid || s_axis_tready) begin
        if (source_queue.size() > 0 && random_percent() >= source_gap_percent) begin
          source_beat = source_queue.pop_front();
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= source_beat.data;
          s_axis_tuser <= source_beat.user;
          s_axis_tlast <= source_beat.last;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  function automatic beat_t make_beat(logic [68:0] word, int tag);
    beat_t beat;
    beat.data = word[63:0];
    beat.user = word[67:64];
    beat.last = word[68];
    beat.tag = 16'(tag);
    return beat;
  endfunction

  function automatic int beat_tag(int input_id, int index);
    int number;
    number = input_burst(input_id, index);
    return (number == JUNK) ? JUNK : input_id * BURST_BEATS + number;
  endfunction

  // Queue beats of an input stream as the model wrote them
  function automatic void queue_stream(int input_id, int first, int count);
    for (int index = first; index < first + count; index++) begin
      source_queue.push_back(make_beat(input_beat(input_id, index), beat_tag(input_id, index)));
    end
  endfunction

  // Queue one burst of an input. The variants move hops by one index
  // (bit h of wrong_hops for hop h), or run past beat 1,023 with extra
  // beats whose hop index wraps to 0; the last beat may be held back.
  function automatic void queue_burst(int input_id, int number, int wrong_hops = 0,
                                      int extra_beats = 0, bit hold_last = 1'b0, int length = BURST_BEATS);
    int first;
    int count;
    if (input_id == INPUT_MALFORMED) begin
      first = malformed_first[number];
      count = malformed_last[number] - first + 1;
    end else begin
      first = number * BURST_BEATS;
      count = length;
    end
    for (int index = first; index < first + count; index++) begin
      logic [68:0] word;
      word = input_beat(input_id, index);
      if (wrong_hops[(index - first) / 64]) begin
        word[67:64] = word[67:64] + 4'd1;
      end
      if (input_id == INPUT_VECTORS && index == first + count - 1) begin
        word[68] = extra_beats == 0;
      end
      if (hold_last && extra_beats == 0 && index == first + count - 1) begin
        held_beat = make_beat(word, beat_tag(input_id, index));
      end else begin
        source_queue.push_back(make_beat(word, beat_tag(input_id, index)));
      end
    end
    for (int extra = 0; extra < extra_beats; extra++) begin
      source_queue.push_back(make_beat({extra == extra_beats - 1, 4'((count + extra) / 64 % 16),
                                        random_next(), random_next()}, JUNK));
    end
  endfunction

  // Queue beats that the framing rules drop, none of them with hop index 0
  function automatic void queue_junk(int count, int hop, int last_at = -1);
    for (int beat = 0; beat < count; beat++) begin
      source_queue.push_back(make_beat({beat == last_at, 4'(hop), random_next(), random_next()}, JUNK));
    end
  endfunction

  // Empty the source once the current beat is withdrawn
  task automatic source_flush();
    source_flush_request = 1'b1;
    while (source_flush_request) begin
      @(posedge core_clk);
    end
  endtask

  // ---------------------------------------------------------------------
  // Block stream sink and its protocol checks

  int sink_ready_percent;
  bit sink_hold;
  int sink_first_cycle;
  logic [31:0] sink_words [BLOCK_BEATS];
  bit sink_stalled;
  logic [31:0] stalled_data;
  logic stalled_last;
  int blocks_received;
  int blocks_since_reset;
  int previous_first_cycle;
  int max_burst_cycles;

  initial begin
    m_axis_tready = 1'b0;
    sink_ready_percent = 100;
    sink_hold = 1'b0;
    sink_count = 0;
    sink_first_cycle = -1;
    sink_stalled = 1'b0;
    blocks_received = 0;
    blocks_since_reset = 0;
    previous_first_cycle = -NEVER;
    max_burst_cycles = 0;
  end

  always @(posedge core_clk) begin
    if (bench_ready) begin
      if (!core_rst_n || core_edges_since_release < 2) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid is %b while the core is in reset", m_axis_tvalid));
        end
        if (m_axis_tlast !== 1'b0 && !core_rst_n) begin
          fail($sformatf("m_axis_tlast is %b in reset", m_axis_tlast));
        end
        sink_stalled = 1'b0;
        sink_count = 0;
        sink_first_cycle = -1;
      end else begin
        if ($isunknown(m_axis_tvalid)) begin
          fail("m_axis_tvalid is unknown");
        end
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast})) begin
          fail("m_axis_tdata or m_axis_tlast is unknown while valid");
        end

        // Check that a stalled beat holds
        if (sink_stalled) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid fell before its beat was accepted");
          end else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last) begin
            fail($sformatf("stalled beat changed from %08x last %b to %08x last %b",
                           stalled_data, stalled_last, m_axis_tdata, m_axis_tlast));
          end
        end
        sink_stalled = m_axis_tvalid === 1'b1 && !m_axis_tready;
        stalled_data = m_axis_tdata;
        stalled_last = m_axis_tlast;

        if (m_axis_tvalid === 1'b1 && sink_first_cycle < 0) begin
          sink_first_cycle = core_cycle;
        end

        // Take an accepted beat
        if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
          if (sink_count < BLOCK_BEATS) begin
            sink_words[sink_count] = m_axis_tdata;
          end
          sink_count++;
          if (m_axis_tlast) begin
            if (sink_count != BLOCK_BEATS) begin
              fail($sformatf("TLAST on beat %0d of a block, expected on beat %0d", sink_count - 1, BLOCK_BEATS - 1));
            end else begin
              check_block(sink_first_cycle, core_cycle);
            end
            sink_count = 0;
            sink_first_cycle = -1;
          end else if (sink_count == BLOCK_BEATS) begin
            fail("beat 8 of a block came without TLAST");
          end
        end
      end
      m_axis_tready <= !sink_hold && random_percent() < sink_ready_percent;
    end
  end

  // ---------------------------------------------------------------------
  // Sample stream ready rules

  int queue_small_since;
  int queue_full_since;
  int quiet_since;
  int not_full_since;

  initial begin
    queue_small_since = NEVER;
    queue_full_since = NEVER;
    quiet_since = NEVER;
    not_full_since = NEVER;
  end

  always @(posedge core_clk) begin
    if (bench_ready) begin
      if (!core_rst_n || core_edges_since_release < 2) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b while the core is in reset", s_axis_tready));
        end
      end else if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown");
      end else begin
        if (s_axis_tready !== 1'b1 && core_cycle - queue_small_since >= READY_SETTLE
            && core_cycle - last_close_cycle > READY_SETTLE && core_edges_since_release > READY_SETTLE) begin
          fail($sformatf("s_axis_tready is low with %0d bursts held, so a buffer is free", expect_queue.size()));
        end
        if (s_axis_tready === 1'b1 && core_cycle - queue_full_since >= 2) begin
          fail($sformatf("s_axis_tready is high with %0d bursts held, so no buffer is free", expect_queue.size()));
        end
      end

      // Track the states that fix the ready and the status bits
      if (!core_rst_n || expect_queue.size() > 1) begin
        queue_small_since <= NEVER;
      end else if (queue_small_since == NEVER) begin
        queue_small_since <= core_cycle;
      end
      if (core_rst_n && expect_queue.size() >= 4) begin
        if (queue_full_since == NEVER) begin
          queue_full_since <= core_cycle;
        end
      end else begin
        queue_full_since <= NEVER;
      end
      if (core_rst_n && expect_queue.size() == 0 && !receiving && sink_count == 0 && m_axis_tvalid !== 1'b1) begin
        if (quiet_since == NEVER) begin
          quiet_since <= core_cycle;
        end
      end else begin
        quiet_since <= NEVER;
      end
      if (core_rst_n && expect_queue.size() <= 1 && !receiving) begin
        if (not_full_since == NEVER) begin
          not_full_since <= core_cycle;
        end
      end else begin
        not_full_since <= NEVER;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Configuration model and its history as the core may see it

  logic [3:0] config_passes;
  logic [7:0] config_scale;
  int history_cycle [$];
  logic [3:0] history_passes [$];
  logic [7:0] history_scale [$];
  int history_used;

  function automatic logic [3:0] saturate_passes(logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end
    if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  function automatic void history_add(int cycle);
    history_cycle.push_back(cycle);
    history_passes.push_back(config_passes);
    history_scale.push_back(config_scale);
  endfunction

  // ---------------------------------------------------------------------
  // Counter model

  int event_kind [$];
  int event_epoch [$];
  int event_possible [$];
  int event_certain [$];

  function automatic void add_event(int kind, int possible, int certain);
    event_kind.push_back(kind);
    event_epoch.push_back(core_epoch);
    event_possible.push_back(possible);
    event_certain.push_back(certain);
  endfunction

  function automatic void count_range(int kind, int epoch, int certain_by, int possible_by,
                                      output int low, output int high);
    low = 0;
    high = 0;
    for (int index = 0; index < event_kind.size(); index++) begin
      if ((event_kind[index] & kind) != 0 && event_epoch[index] == epoch) begin
        if (event_certain[index] <= certain_by) begin
          low++;
        end
        if (event_possible[index] <= possible_by) begin
          high++;
        end
      end
    end
  endfunction

  // Counter reads are judged at the end of the run, when every event time is known
  string counter_name [$];
  int counter_kind [$];
  logic [31:0] counter_value [$];
  int counter_cycle [$];
  int counter_epoch [$];
  bit counter_in_reset [$];

  function automatic void record_counter(string name, int kind, logic [31:0] value, int cycle);
    counter_name.push_back(name);
    counter_kind.push_back(kind);
    counter_value.push_back(value);
    counter_cycle.push_back(cycle);
    counter_epoch.push_back(core_epoch);
    counter_in_reset.push_back(!core_rst_n);
  endfunction

  function automatic void check_counters();
    for (int index = 0; index < counter_name.size(); index++) begin
      int low;
      int high;
      int epoch;
      int cycle;
      bit matched;
      logic [31:0] value;
      epoch = counter_epoch[index];
      cycle = counter_cycle[index];
      value = counter_value[index];
      count_range(counter_kind[index], epoch, cycle - ROUND_CYCLES, cycle, low, high);
      matched = value[31:16] == 16'd0 && int'(value[15:0]) >= low && int'(value[15:0]) <= high;

      // A copy taken before a core reset may still stand just after it
      if (!matched && epoch > 0 && (counter_in_reset[index] || cycle < epoch_release[epoch] + ROUND_CYCLES)) begin
        int stale_low;
        int stale_high;
        count_range(counter_kind[index], epoch - 1, epoch_assert[epoch] - ROUND_CYCLES, epoch_assert[epoch],
                    stale_low, stale_high);
        matched = value[31:16] == 16'd0 && int'(value[15:0]) >= stale_low && int'(value[15:0]) <= stale_high;
      end
      if (!matched) begin
        fail($sformatf("%s read 0x%08x at cycle %0d, expected %0d to %0d",
                       counter_name[index], value, cycle, low, high));
      end
    end
    $display("%0d counter reads checked", counter_name.size());
  endfunction

  // ---------------------------------------------------------------------
  // Status reads kept until the block that they overlap is known

  int status_read_cycle [$];
  logic [31:0] status_read_value [$];
  int status_reads_checked;

  function automatic void check_status(logic [31:0] value, int cycle);
    if ((value & ~32'h00FF_0F03) != 0) begin
      fail($sformatf("STATUS read 0x%08x with unused bits set", value));
    end
    if (quiet_since != NEVER && cycle - quiet_since >= ROUND_CYCLES && value[1:0] != 2'b00) begin
      fail($sformatf("STATUS read 0x%08x while idle, BUSY and FULL should be low", value));
    end
    if (queue_full_since != NEVER && cycle - queue_full_since >= ROUND_CYCLES && value[1] != 1'b1) begin
      fail($sformatf("STATUS read 0x%08x with both buffers held, FULL should be high", value));
    end
    if (not_full_since != NEVER && cycle - not_full_since >= ROUND_CYCLES && value[1] != 1'b0) begin
      fail($sformatf("STATUS read 0x%08x with a buffer free, FULL should be low", value));
    end
    status_read_cycle.push_back(cycle);
    status_read_value.push_back(value);
  endfunction

  // ---------------------------------------------------------------------
  // Register read checks

  function automatic void check_read(logic [11:0] address, logic [31:0] value, int cycle);
    case (address)
      ADDR_CONFIG: begin
        if (value !== {16'd0, config_scale, 4'd0, config_passes}) begin
          fail($sformatf("CONFIG read 0x%08x, expected 0x%08x", value, {16'd0, config_scale, 4'd0, config_passes}));
        end
      end
      ADDR_STATUS: check_status(value, cycle);
      ADDR_BURSTS: record_counter("BURSTS", KIND_BURST, value, cycle);
      ADDR_PARITY_FAILS: record_counter("PARITY_FAILS", KIND_PARITY, value, cycle);
      ADDR_FRAMING_ERRORS: record_counter("FRAMING_ERRORS", KIND_FRAMING, value, cycle);
      ADDR_DROPPED_BEATS: record_counter("DROPPED_BEATS", KIND_DROPPED, value, cycle);
      ADDR_ID: begin
        if (value !== ID_VALUE) begin
          fail($sformatf("ID read 0x%08x, expected 0x%08x", value, ID_VALUE));
        end
      end
      default: begin
        if (value !== 32'd0) begin
          fail($sformatf("unmapped address 0x%03x read 0x%08x, expected zero", address, value));
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite master

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        other;
    logic        idle;
    logic [7:0]  id;
  } transfer_t;

  transfer_t ahb_queue [$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit address_busy;
  bit data_busy;
  bit ahb_hold;
  logic data_owner_ours;
  logic other_ready;
  int other_wait_percent;
  bit ahb_done [256];
  logic [31:0] ahb_result [256];
  int ahb_result_cycle [256];
  int ahb_next_id;
  int ahb_transfers;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    ahb_hold = 1'b0;
    data_owner_ours = 1'b0;
    other_ready = 1'b1;
    other_wait_percent = 0;
    ahb_next_id = 0;
    ahb_transfers = 0;
    config_passes = RESET_PASSES;
    config_scale = RESET_SCALE;
  end

  assign ahb_hready = data_owner_ours ? ahb_hreadyout : other_ready;

  function automatic void apply_write(transfer_t transfer);
    logic [3:0] lanes;
    case (transfer.size)
      3'd0: lanes = 4'b0001 << transfer.address[1:0];
      3'd1: lanes = transfer.address[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
    if (transfer.address[11:2] == ADDR_CONFIG[11:2]) begin
      if (lanes[0]) begin
        config_passes = saturate_passes(transfer.data[3:0]);
      end
      if (lanes[1]) begin
        config_scale = transfer.data[15:8];
      end
      history_add(core_cycle);
    end
  endfunction

  function automatic void complete_transfer(transfer_t transfer);
    ahb_transfers++;
    if (!transfer.idle && !transfer.other) begin
      if (transfer.write) begin
        apply_write(transfer);
      end else begin
        check_read(transfer.address, ahb_hrdata, core_cycle);
      end
    end
    ahb_result[transfer.id] = ahb_hrdata;
    ahb_result_cycle[transfer.id] = core_cycle;
    ahb_done[transfer.id] = 1'b1;
  endfunction

  always @(posedge fabric_clk) begin
    if (bench_ready) begin
      if (!fabric_rst_n) begin
        if (address_busy || data_busy) begin
          fail("bench fault: an AHB transfer was open across a fabric reset");
        end
        address_busy = 1'b0;
        data_busy = 1'b0;
        data_owner_ours <= 1'b0;
        other_ready <= 1'b1;
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
      end else if (ahb_hready) begin
        if (data_busy) begin
          if (!data_transfer.other && ahb_hresp !== 1'b0) begin
            fail($sformatf("ahb_hresp is %b, expected OKAY", ahb_hresp));
          end
          complete_transfer(data_transfer);
        end

        // Move the address phase on to its data phase
        data_busy = address_busy;
        data_transfer = address_transfer;
        data_owner_ours <= address_busy && !address_transfer.other;
        ahb_hwdata <= (address_busy && address_transfer.write) ? address_transfer.data : 32'd0;
        other_ready <= !(address_busy && address_transfer.other && random_percent() < other_wait_percent);

        // Start the next address phase
        if (ahb_queue.size() > 0 && !ahb_hold) begin
          address_transfer = ahb_queue.pop_front();
          address_busy = 1'b1;
          ahb_hsel <= !address_transfer.other;
          ahb_htrans <= address_transfer.idle ? HTRANS_IDLE : HTRANS_NONSEQ;
          ahb_haddr <= address_transfer.address;
          ahb_hwrite <= address_transfer.write;
          ahb_hsize <= address_transfer.size;
        end else begin
          address_busy = 1'b0;
          ahb_hsel <= 1'b0;
          ahb_htrans <= HTRANS_IDLE;
          ahb_haddr <= 12'd0;
          ahb_hwrite <= 1'b0;
          ahb_hsize <= 3'd2;
        end
      end else if (data_busy && data_transfer.other) begin
        other_ready <= random_percent() >= other_wait_percent;
      end
    end
  end

  // Check the slave's ready and response in every fabric cycle
  always @(posedge fabric_clk) begin
    if (bench_ready) begin
      if (!fabric_rst_n || fabric_edges_since_release < 2) begin
        if (ahb_hreadyout !== 1'b0) begin
          fail($sformatf("ahb_hreadyout is %b before the fabric reset has released", ahb_hreadyout));
        end
        if (ahb_hrdata !== 32'd0 && !fabric_rst_n) begin
          fail($sformatf("ahb_hrdata is %08x in reset", ahb_hrdata));
        end
      end else if ($realtime > hreadyout_free_after && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hreadyout is %b outside the wait after a fabric reset", ahb_hreadyout));
      end
      if (ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      end
    end
  end

  function automatic int ahb_issue(logic write, logic [11:0] address, logic [31:0] data,
                                   logic [2:0] size = 3'd2, logic other = 1'b0, logic idle = 1'b0);
    transfer_t transfer;
    int id;
    id = ahb_next_id % 256;
    ahb_next_id++;
    ahb_done[id] = 1'b0;
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.data = data;
    transfer.other = other;
    transfer.idle = idle;
    transfer.id = 8'(id);
    ahb_queue.push_back(transfer);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    int start;
    start = core_cycle;
    while (!ahb_done[id]) begin
      @(posedge fabric_clk);
      if (core_cycle - start > 2000) begin
        fail("AHB transfer not completed within 2,000 core cycles");
        finish_run();
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_wait(ahb_issue(1'b1, address, data, size));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int id;
    id = ahb_issue(1'b0, address, 32'd0);
    ahb_wait(id);
    data = ahb_result[id];
  endtask

  task automatic ahb_drain();
    int id;
    id = ahb_issue(1'b0, ADDR_ID, 32'd0);
    ahb_wait(id);
  endtask

  task automatic read_counters();
    void'(ahb_issue(1'b0, ADDR_BURSTS, 32'd0));
    void'(ahb_issue(1'b0, ADDR_PARITY_FAILS, 32'd0));
    void'(ahb_issue(1'b0, ADDR_FRAMING_ERRORS, 32'd0));
    void'(ahb_issue(1'b0, ADDR_DROPPED_BEATS, 32'd0));
    void'(ahb_issue(1'b0, ADDR_STATUS, 32'd0));
    ahb_drain();
  endtask

  task automatic write_config(int passes, int scale);
    ahb_write(ADDR_CONFIG, {16'd0, 8'(scale), 4'd0, 4'(passes)});
  endtask

  // ---------------------------------------------------------------------
  // Block check against the reference

  function automatic void check_block(int first_cycle, int done_cycle);
    int tag;
    int start_low;
    int start_high;
    bit found;
    logic [31:0] reference [BLOCK_BEATS];
    bit matched;
    bit any_record;
    logic [31:0] expected [BLOCK_BEATS];
    logic [31:0] first_expected [BLOCK_BEATS];
    string described;

    blocks_received++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("block with status 0x%08x arrived, but no burst was pending", sink_words[8]));
      return;
    end
    tag = expect_queue.pop_front();

    // The burst starts within 4 cycles of its last beat when the core is
    // idle, else once the previous block has formed.
    start_low = burst_last_cycle[tag];
    if (previous_first_cycle < burst_last_cycle[tag]) begin
      start_high = burst_last_cycle[tag] + START_BOUND;
    end else begin
      start_high = previous_first_cycle + 2 * START_BOUND;
    end

    matched = 1'b0;
    any_record = 1'b0;
    described = "";
    for (int entry = history_used; entry < history_cycle.size() && !matched; entry++) begin
      int valid_until;
      valid_until = (entry + 1 < history_cycle.size()) ? history_cycle[entry + 1] : NEVER;
      if (history_cycle[entry] <= start_high && valid_until > start_low - CONFIG_BOUND) begin
        found = burst_input[tag] >= 0
                && reference_block(burst_input[tag], burst_number[tag], int'(history_passes[entry]),
                                   int'(history_scale[entry]), burst_length[tag], reference);
        described = {described, $sformatf(" passes %0d scale 0x%02x", history_passes[entry], history_scale[entry])};
        if (found) begin
          for (int word = 0; word < 8; word++) begin
            expected[word] = reference[word];
          end
          expected[8] = {16'(blocks_since_reset), reference[8][15:7], burst_flags[tag], history_passes[entry]};
          if (!any_record) begin
            first_expected = expected;
          end
          any_record = 1'b1;
          matched = 1'b1;
          for (int word = 0; word < BLOCK_BEATS; word++) begin
            if (expected[word] !== sink_words[word]) begin
              matched = 1'b0;
            end
          end
          if (matched) begin
            history_used = entry;
            check_status_reads(start_high, first_cycle, entry);
          end
        end
      end
    end

    if (!any_record) begin
      fail($sformatf("no reference block for input %0d burst %0d length %0d at%s",
                     burst_input[tag], burst_number[tag], burst_length[tag], described));
    end else if (!matched) begin
      fail($sformatf("block %0d (input %0d burst %0d, flags %b) matches no allowed configuration:%s",
                     blocks_received - 1, burst_input[tag], burst_number[tag], burst_flags[tag], described));
      for (int word = 0; word < BLOCK_BEATS; word++) begin
        if (sink_words[word] !== first_expected[word]) begin
          $display("  beat %0d expected %08x seen %08x", word, first_expected[word], sink_words[word]);
        end
      end
    end else begin
      $display("block %0d: input %0d burst %0d flags %b sequence %0d, passes %0d scale 0x%02x, %0d cycles after its last beat",
               blocks_received - 1, burst_input[tag], burst_number[tag], burst_flags[tag], blocks_since_reset,
               sink_words[8][3:0], history_scale[history_used],
               done_cycle - burst_last_cycle[tag]);
    end

    // Count the block's events for the counter model
    add_event(KIND_BURST, first_cycle - FORM_CYCLES, done_cycle);
    if (sink_words[8][7]) begin
      add_event(KIND_PARITY, first_cycle - FORM_CYCLES, done_cycle);
    end
    if (burst_flags[tag] != 3'b000) begin
      add_event(KIND_FRAMING, first_cycle - FORM_CYCLES, done_cycle);
    end

    // Hold the workload's figure and the budget
    if (burst_timed[tag]) begin
      if (done_cycle - burst_last_cycle[tag] > max_burst_cycles) begin
        max_burst_cycles = done_cycle - burst_last_cycle[tag];
      end
      if (done_cycle - burst_last_cycle[tag] > BUDGET_CYCLES && sink_words[8][3:0] <= 4'd6) begin
        fail($sformatf("block took %0d cycles after its last beat, over the budget of %0d",
                       done_cycle - burst_last_cycle[tag], BUDGET_CYCLES));
      end
    end

    blocks_since_reset++;
    previous_first_cycle = first_cycle;
  endfunction

  // STATUS reads well inside a burst's processing show BUSY and a
  // configuration that the core may hold at the copy. CONFIG can change
  // during the burst, so that is the burst's own entry of the history or any
  // later one written or restored by the read.
  function automatic void check_status_reads(int start_high, int first_cycle, int own_entry);
    for (int index = 0; index < status_read_cycle.size(); index++) begin
      int cycle;
      logic [31:0] value;
      bit possible [logic [11:0]];
      string described;
      cycle = status_read_cycle[index];
      value = status_read_value[index];
      if (cycle >= start_high + ROUND_CYCLES && cycle <= first_cycle - ROUND_CYCLES - FORM_CYCLES) begin
        status_reads_checked++;

        // Collect each configuration the core may hold
        possible.delete();
        described = "";
        for (int entry = own_entry; entry < history_cycle.size(); entry++) begin
          if (history_cycle[entry] <= cycle && !possible.exists({history_passes[entry], history_scale[entry]})) begin
            possible[{history_passes[entry], history_scale[entry]}] = 1'b1;
            described = {described, $sformatf(" passes %0d scale 0x%02x", history_passes[entry], history_scale[entry])};
          end
        end

        if (value[0] !== 1'b1 || !possible.exists({value[11:8], value[23:16]})) begin
          fail($sformatf("STATUS read 0x%08x at cycle %0d while a burst at passes %0d scale 0x%02x was processed, expected BUSY and one of:%s",
                         value, cycle, history_passes[own_entry], history_scale[own_entry], described));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_epoch++;
    epoch_assert.push_back(core_cycle);
    epoch_release.push_back(NEVER);

    // A block in flight or formed is abandoned and may already have been counted
    if (sink_first_cycle >= 0 || m_axis_tvalid === 1'b1 || expect_queue.size() > 0) begin
      int first;
      first = (sink_first_cycle >= 0) ? sink_first_cycle - FORM_CYCLES : core_cycle;
      event_kind.push_back(KIND_BURST | KIND_PARITY | KIND_FRAMING);
      event_epoch.push_back(core_epoch - 1);
      event_possible.push_back(first);
      event_certain.push_back(NEVER);
    end
    expect_queue.delete();
    receiving = 1'b0;
    frame_state = FRAME_TO_HOP0;
    blocks_since_reset = 0;
    previous_first_cycle = -NEVER;
    $display("core reset asserted at cycle %0d", core_cycle);
    #0.5;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("s_axis_tready %b and m_axis_tvalid %b just after the core reset was asserted",
                     s_axis_tready, m_axis_tvalid));
    end
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    epoch_release[core_epoch] = core_cycle + 2;
    core_release_time = $realtime;
    $display("core reset released at cycle %0d", core_cycle);
  endtask

  // Assert the core reset between edges and release it after some cycles
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.6);
    core_reset_release();
  endtask

  task automatic fabric_reset_assert();
    fabric_rst_n = 1'b0;
    config_passes = RESET_PASSES;
    config_scale = RESET_SCALE;
    hreadyout_free_after = NEVER;
    $display("fabric reset asserted at cycle %0d", core_cycle);
    #0.5;
    if (ahb_hreadyout !== 1'b0) begin
      fail($sformatf("ahb_hreadyout is %b just after the fabric reset was asserted", ahb_hreadyout));
    end
  endtask

  // The core sees the reset values once a round has run after the release
  task automatic fabric_reset_release();
    realtime ready_from;
    fabric_rst_n = 1'b1;
    fabric_release_time = $realtime;
    history_add(core_cycle + int'(2.0 * FABRIC_PERIOD / core_period) + 1);
    ready_from = (core_release_time > $realtime) ? core_release_time : $realtime;
    hreadyout_free_after = ready_from + 2.0 * FABRIC_PERIOD + 400.0;
    $display("fabric reset released at cycle %0d", core_cycle);
  endtask

  // ---------------------------------------------------------------------
  // Run control

  task automatic finish_run();
    repeat (4) @(posedge core_clk);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d bursts never gave a block", expect_queue.size()));
    end
    check_counters();
    $display("%0d STATUS reads checked inside bursts", status_reads_checked);
    $display("%0d blocks, %0d beats accepted, %0d dropped, %0d AHB transfers, %0d core cycles",
             blocks_received, beats_accepted, dropped_total, ahb_transfers, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (bench_ready && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until_cycle(int cycle);
    while (core_cycle < cycle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_blocks(int count);
    while (blocks_received < count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_accepted(int count);
    while (beats_accepted < count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() != 0 || s_axis_tvalid) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_sink_beats(int count);
    while (sink_count < count) begin
      @(posedge core_clk);
    end
  endtask

  // Both resets at once, as at power-up
  // They fall while both clocks run. A synchronizer that starts at 0 passes
  // no edge on, so the registers behind it take their reset values only at
  // the first edge of their own clock, and nothing is judged before that
  // edge in both domains.
  task automatic power_up();
    #0.1;
    $display("both resets asserted");
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_epoch = 0;
    epoch_assert.push_back(0);
    epoch_release.push_back(NEVER);
    hreadyout_free_after = NEVER;
    core_release_time = 0.0;
    fork
      @(posedge core_clk);
      @(posedge fabric_clk);
    join
    #0.5;
    bench_ready = 1'b1;

    // Check the reset values of the outputs
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0
        || ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
      fail($sformatf("reset values: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b hreadyout %b hresp %b hrdata %08x",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end

    // Release each reset and assert it again just after its second edge
    // A register whose clock gate stays closed in reset (a lane before its
    // first pass) would otherwise keep its start value in simulation. The
    // synchronizer is then at 1, so the second assertion reaches every
    // register as an edge, and no edge of the domain sees it released.
    fork
      begin
        core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n = 1'b0;
      end
      begin
        fabric_rst_n = 1'b1;
        repeat (2) @(posedge fabric_clk);
        #(FABRIC_PERIOD * 0.3);
        fabric_rst_n = 1'b0;
      end
    join
    $display("both resets asserted again at cycle %0d", core_cycle);
    repeat (6) @(posedge core_clk);
    #(core_period * 0.4);
    core_reset_release();
    #2.9;
    fabric_reset_release();
    repeat (4) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------
  // Runs

  // Sustained workload: a burst every budget period at one beat a cycle
  task automatic run_workload();
    int first;
    watchdog_cycles = 6 * BUDGET_CYCLES;
    power_up();
    source_timed = 1'b1;
    first = core_cycle + 10;
    for (int burst = 0; burst < 4; burst++) begin
      wait_until_cycle(first + burst * BUDGET_CYCLES);
      $display("burst %0d starts at cycle %0d", burst, core_cycle);
      queue_burst(INPUT_VECTORS, burst);
    end
    wait_blocks(4);
    read_counters();
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE burst_cycles %0d", max_burst_cycles);
    $display("budget %0d cycles, largest burst %0d cycles", BUDGET_CYCLES, max_burst_cycles);
  endtask

  // Core reset alone in mid-burst, with the next burst's first beat waiting
  task automatic run_core_reset_input();
    watchdog_cycles = 7 * BUDGET_CYCLES;
    power_up();
    queue_burst(INPUT_VECTORS, 0);
    wait_blocks(1);
    read_counters();
    queue_burst(INPUT_VECTORS, 3);
    wait_accepted(BURST_BEATS + 500);

    // Offer hop 0 of a fresh burst from the first cycle after the release
    @(posedge core_clk);
    #(core_period * 0.3);
    core_reset_assert();
    source_flush();
    for (int burst = 0; burst < 3; burst++) begin
      queue_burst(INPUT_VECTORS, burst);
    end
    repeat (5) @(posedge core_clk);

    // Read the counters in the first fabric cycle after the release
    ahb_hold = 1'b1;
    void'(ahb_issue(1'b0, ADDR_BURSTS, 32'd0));
    void'(ahb_issue(1'b0, ADDR_DROPPED_BEATS, 32'd0));
    void'(ahb_issue(1'b0, ADDR_FRAMING_ERRORS, 32'd0));
    @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.55);
    core_reset_release();
    ahb_hold = 1'b0;
    ahb_drain();

    // Read again one handshake round later
    #400.0;
    read_counters();
    wait_blocks(4);
    read_counters();
  endtask

  // Core reset alone while a block is being sent, then junk ahead of hop 0
  task automatic run_core_reset_output();
    watchdog_cycles = 7 * BUDGET_CYCLES;
    power_up();
    sink_ready_percent = 50;
    queue_burst(INPUT_VECTORS, 0);
    queue_burst(INPUT_VECTORS, 1);
    wait_sink_beats(4);
    while (m_axis_tvalid !== 1'b1) begin
      @(posedge core_clk);
    end
    sink_hold = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_reset_assert();
    source_flush();
    queue_junk(37, 5, 20);
    queue_burst(INPUT_VECTORS, 2);
    queue_burst(INPUT_VECTORS, 3);
    queue_burst(INPUT_VECTORS, 0);
    repeat (3) @(posedge core_clk);
    ahb_hold = 1'b1;
    void'(ahb_issue(1'b0, ADDR_BURSTS, 32'd0));
    void'(ahb_issue(1'b0, ADDR_DROPPED_BEATS, 32'd0));
    @(posedge fabric_clk);
    #(FABRIC_PERIOD * 0.2);
    core_reset_release();
    ahb_hold = 1'b0;
    sink_hold = 1'b0;
    ahb_drain();
    #400.0;
    read_counters();
    wait_blocks(3);
    read_counters();
  endtask

  // Fabric reset alone, with the release moved across the fabric period
  task automatic run_fabric_reset();
    watchdog_cycles = 5 * BUDGET_CYCLES;
    power_up();
    queue_burst(INPUT_VECTORS, 0);
    wait_source_empty();
    wait_cycles(60);
    for (int step = 0; step < 9; step++) begin
      real offset;
      offset = 0.4 + step * 2.4;
      @(posedge fabric_clk);
      #3.1;
      fabric_reset_assert();
      repeat (3) @(posedge fabric_clk);
      ahb_hold = 1'b1;
      void'(ahb_issue(1'b1, ADDR_CONFIG, 32'h0000_4005));
      void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
      void'(ahb_issue(1'b0, ADDR_BURSTS, 32'd0));
      void'(ahb_issue(1'b0, ADDR_DROPPED_BEATS, 32'd0));
      #(offset);
      fabric_reset_release();
      ahb_hold = 1'b0;
      ahb_drain();
      $display("fabric release %0.1f ns after an edge: write and read-back done", offset);
    end

    // A fabric reset during the next burst's input restores the reset values
    queue_burst(INPUT_VECTORS, 1);
    wait_accepted(BURST_BEATS + 300);
    @(posedge fabric_clk);
    #7.7;
    fabric_reset_assert();
    repeat (2) @(posedge fabric_clk);
    #13.3;
    fabric_reset_release();
    read_counters();
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    ahb_drain();
    wait_blocks(2);

    // The core keeps its copy until a round after the reset, then the reset values
    write_config(5, 8'h40);
    wait_cycles(100);
    queue_burst(INPUT_VECTORS, 2);
    wait_accepted(3 * BURST_BEATS - 200);
    @(posedge fabric_clk);
    #4.2;
    fabric_reset_assert();
    repeat (2) @(posedge fabric_clk);
    #5.0;
    fabric_reset_release();
    read_counters();
    wait_blocks(3);
    read_counters();
  endtask

  // Random gaps on the input, random ready and a long stall on the output
  task automatic run_backpressure();
    watchdog_cycles = 8 * BUDGET_CYCLES;
    power_up();
    source_gap_percent = 30;
    sink_hold = 1'b1;
    for (int burst = 0; burst < 4; burst++) begin
      queue_burst(INPUT_VECTORS, burst);
    end
    wait_until_cycle(2 * BUDGET_CYCLES + 500);
    read_counters();
    sink_hold = 1'b0;
    sink_ready_percent = 40;
    wait_blocks(4);
    read_counters();
  endtask

  // A burst closed early by TLAST, then three good bursts without flags
  task automatic run_framing_short();
    watchdog_cycles = 6 * BUDGET_CYCLES;
    power_up();
    queue_burst(INPUT_VECTORS, 0, 0, 0, 1'b0, 1000);
    for (int burst = 1; burst < 4; burst++) begin
      queue_burst(INPUT_VECTORS, burst);
    end
    wait_blocks(4);
    read_counters();
  endtask

  // The model's malformed stream, then a burst whose first hop carries
  // index 1 and last hop index 0, a long burst whose extra beats carry hop
  // 0, junk, and a good burst
  task automatic run_malformed();
    watchdog_cycles = 11 * BUDGET_CYCLES;
    power_up();
    queue_stream(INPUT_MALFORMED, 0, malformed_length);
    queue_burst(INPUT_VECTORS, 1, 16'h8001);
    queue_burst(INPUT_VECTORS, 0, 0, 40);
    queue_junk(20, 5, 7);
    queue_burst(INPUT_VECTORS, 2);
    wait_blocks(MALFORMED_BURSTS + 3);
    read_counters();
  endtask

  // CONFIG writes moved across a burst start in one-cycle steps. The last
  // beat goes from 44 cycles after the write to 8 cycles before it, with the
  // core idle, and the two configurations alternate.
  task automatic run_config_sweep();
    int steps;
    steps = 53;
    watchdog_cycles = steps * 2200 + 2 * BUDGET_CYCLES;
    power_up();
    write_config(1, 8'h40);
    for (int step = 0; step < steps; step++) begin
      int delay;
      delay = 44 - step;
      queue_burst(INPUT_VECTORS, 2, 0, 0, 1'b1);
      wait_source_empty();
      wait_blocks(step);
      wait_cycles(10);
      if (delay >= 0) begin
        if (step % 2 == 0) write_config(2, 8'h20); else write_config(1, 8'h40);
        wait_cycles(delay);
        source_queue.push_back(held_beat);
        wait_source_empty();
      end else begin
        source_queue.push_back(held_beat);
        wait_source_empty();
        wait_cycles(-delay);
        if (step % 2 == 0) write_config(2, 8'h20); else write_config(1, 8'h40);
      end
      $display("sweep step %0d: last beat %0d cycles after the write", step,
               last_close_cycle - history_cycle[history_cycle.size() - 1]);
    end
    wait_blocks(steps);
    read_counters();
  endtask

  // Every pass count and both ends of LLR_SCALE, with saturated writes, and
  // writes of both fields at once close to a burst start
  task automatic run_passes();
    logic [31:0] value;
    int blocks;
    watchdog_cycles = 14 * BUDGET_CYCLES;
    power_up();
    blocks = 0;
    for (int setting = 0; setting < 11; setting++) begin
      logic [31:0] written;
      case (setting)
        0: written = 32'h0000_4000;
        1: written = 32'h0000_FF00;
        2: written = 32'h0000_000F;
        3: written = 32'h0000_4002;
        4: written = 32'h0000_2002;
        5: written = 32'h0000_4003;
        6: written = 32'h0000_0001;
        7: written = 32'h0000_4004;
        8: written = 32'h0000_4005;
        9: written = 32'h0000_4007;
        default: written = 32'h0000_4009;
      endcase
      queue_burst(INPUT_VECTORS, setting % VECTORS, 0, 0, 1'b1);
      if (setting % 2 == 0) begin
        ahb_write(ADDR_CONFIG, written);
      end
      wait_source_empty();
      wait_blocks(blocks);
      wait_cycles(60);

      // Odd settings land inside the bound, so either configuration is right
      if (setting % 2 == 1) begin
        ahb_write(ADDR_CONFIG, written);
        wait_cycles(20);
      end
      source_queue.push_back(held_beat);
      wait_source_empty();
      ahb_read(ADDR_CONFIG, value);
      blocks++;

      // Read STATUS well inside the burst
      wait_cycles(300);
      void'(ahb_issue(1'b0, ADDR_STATUS, 32'd0));
      ahb_drain();
    end

    // Send vectors 0 and 1 at PASSES 8 and LLR_SCALE 0xFF
    // Here the a-priori of later passes saturates at almost every position
    // and at both ends, and the blocks depend on it. At 0x40 it saturates
    // a few times a burst without changing a block. The write lands while
    // the last burst above decodes, long before these two start.
    write_config(8, 8'hFF);
    queue_burst(INPUT_VECTORS, 0);
    queue_burst(INPUT_VECTORS, 1);
    blocks += 2;
    wait_blocks(blocks);
    read_counters();
  endtask

  // Every register, byte lanes, other slaves' transfers and wait states
  task automatic run_registers();
    logic [31:0] value;
    watchdog_cycles = 3 * BUDGET_CYCLES;
    power_up();
    for (int address = 0; address < 12'h020; address += 4) begin
      void'(ahb_issue(1'b0, 12'(address), 32'd0));
    end
    void'(ahb_issue(1'b0, 12'h800, 32'd0));
    void'(ahb_issue(1'b0, 12'hFFC, 32'd0));
    ahb_drain();

    // Write and read back to back
    void'(ahb_issue(1'b1, ADDR_CONFIG, 32'h0000_2A03));
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    void'(ahb_issue(1'b1, ADDR_CONFIG, 32'hFFFF_FFFF));
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    void'(ahb_issue(1'b1, ADDR_CONFIG, 32'h0000_0000));
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    ahb_drain();

    // Byte and halfword writes touch only their lanes
    void'(ahb_issue(1'b1, 12'h001, 32'h0000_7700, 3'd0));
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    void'(ahb_issue(1'b1, 12'h000, 32'h0000_000C, 3'd0));
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    void'(ahb_issue(1'b1, 12'h002, 32'hFFFF_0000, 3'd1));
    void'(ahb_issue(1'b1, 12'h003, 32'hFF00_0000, 3'd0));
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    void'(ahb_issue(1'b1, 12'h000, 32'hFFFF_5502, 3'd1));
    void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    ahb_drain();

    // Read-only and unmapped writes are ignored
    void'(ahb_issue(1'b1, ADDR_ID, 32'h1234_5678));
    void'(ahb_issue(1'b1, ADDR_BURSTS, 32'h0000_FFFF));
    void'(ahb_issue(1'b1, ADDR_STATUS, 32'hFFFF_FFFF));
    void'(ahb_issue(1'b1, 12'h100, 32'hFFFF_FFFF));
    for (int address = 0; address < 12'h020; address += 4) begin
      void'(ahb_issue(1'b0, 12'(address), 32'd0));
    end
    ahb_drain();

    // Transfers for other slaves, and IDLE ones for this slave, change nothing
    other_wait_percent = 60;
    for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
      void'(ahb_issue(1'b1, ADDR_CONFIG, 32'h0000_FF0F, 3'd2, 1'b1));
      void'(ahb_issue(1'b1, ADDR_CONFIG, 32'h0000_1102, 3'd2, 1'b0, 1'b1));
      void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
      void'(ahb_issue(1'b0, ADDR_ID, 32'd0, 3'd2, 1'b1));
      void'(ahb_issue(1'b1, ADDR_CONFIG, {16'd0, 8'(8'h30 + repeat_count), 4'd0, 4'(repeat_count + 1)}));
      void'(ahb_issue(1'b0, ADDR_CONFIG, 32'd0));
    end
    ahb_drain();

    // Counters and status over one burst
    write_config(6, 8'h40);
    wait_cycles(60);
    queue_burst(INPUT_VECTORS, 3);
    wait_source_empty();
    for (int read = 0; read < 40; read++) begin
      void'(ahb_issue(1'b0, ADDR_STATUS, 32'd0));
      void'(ahb_issue(1'b0, ADDR_BURSTS, 32'd0));
      wait_cycles(100);
    end
    wait_blocks(1);
    wait_cycles(60);
    read_counters();
  endtask

  // Bursts whose blocks turn on single LSBs. The crafted burst ties tones 0
  // and 8 of each symbol of hop 0 on a rounding edge, with every other
  // symbol zero, so each of its bit 0 decisions follows one LSB of the
  // derotator and FFT. Closed after 480 beats, it shows a first word of
  // symbol 0 or 1 that is not read from the macro, because both symbols
  // decide otherwise without their first beat. Each sweep burst holds
  // symbols of one lane alone, tied in the second pass at phases that
  // reach every entry of the derotator's table. The soft burst is noisy and
  // decodes only when the re-estimator weights each symbol's bins by its
  // tone probabilities, and hard decisions give another block.
  task automatic run_crafted();
    watchdog_cycles = 8 * BUDGET_CYCLES;
    power_up();

    // Send two noisy bursts at one pass, then the crafted burst at two
    write_config(1, 8'h40);
    wait_cycles(60);
    queue_burst(INPUT_VECTORS, 0);
    queue_burst(INPUT_VECTORS, 1);
    wait_blocks(2);
    write_config(2, 8'h40);
    wait_cycles(60);
    queue_burst(INPUT_VECTORS, CRAFTED);
    wait_blocks(3);

    // Send it at one pass, whole and closed after beat 479
    write_config(1, 8'h40);
    wait_cycles(60);
    queue_burst(INPUT_VECTORS, CRAFTED);
    queue_burst(INPUT_VECTORS, CRAFTED, 0, 0, 1'b0, 480);
    wait_blocks(5);

    // Send the sweep bursts at two passes
    write_config(SWEEP_PASSES, SWEEP_SCALE);
    wait_cycles(60);
    for (int vector = SWEEP; vector < SWEEP + SWEEP_VECTORS; vector++) begin
      queue_burst(INPUT_VECTORS, vector);
    end
    wait_blocks(5 + SWEEP_VECTORS);

    // Send the soft burst at the reset configuration
    write_config(RESET_PASSES, RESET_SCALE);
    wait_cycles(60);
    queue_burst(INPUT_VECTORS, SOFT);
    wait_blocks(6 + SWEEP_VECTORS);
    read_counters();
  endtask

  // Core and fabric resets that overlap, with the fabric release moved in
  // 4 ns steps against the core release. Beats are dropped while the fabric
  // is in reset, so a status copy kept from before the fabric reset shows
  // as a count that is too old in the first read after the release. Last,
  // a core reset pulse in the test mode.
  task automatic run_reset_release();
    watchdog_cycles = 4 * BUDGET_CYCLES;
    power_up();
    for (int step = 0; step < 31; step++) begin
      real offset;
      offset = -60.0 + 4.0 * step;

      // Drop beats with the fabric running, then while it is in reset
      queue_junk(8, 5);
      wait_source_empty();
      wait_cycles(100);
      @(posedge fabric_clk);
      #3.1;
      fabric_reset_assert();
      queue_junk(12, 5);
      wait_source_empty();
      wait_cycles(60);

      // Release the core, then the fabric after the offset, and read at once
      @(posedge core_clk);
      #(core_period * 0.3);
      core_reset_assert();
      repeat (3) @(posedge core_clk);
      #(core_period * 0.6 + 60.0);
      ahb_hold = 1'b1;
      void'(ahb_issue(1'b0, ADDR_DROPPED_BEATS, 32'd0));
      void'(ahb_issue(1'b0, ADDR_STATUS, 32'd0));
      void'(ahb_issue(1'b0, ADDR_DROPPED_BEATS, 32'd0));
      if (offset < 0.0) begin
        #(60.0 + offset);
        fabric_reset_release();
        #(-offset);
        core_reset_release();
      end else begin
        #60.0;
        core_reset_release();
        #(offset);
        fabric_reset_release();
      end
      ahb_hold = 1'b0;
      ahb_drain();
      $display("reset release step %0d: fabric %0.1f ns after the core, reads done", step, offset);
      wait_cycles(80);
    end
    queue_burst(INPUT_VECTORS, 3);
    wait_blocks(1);
    read_counters();
    scan_mode_pulse();
  endtask

  // Reads of BURSTS after the test-mode pulse, one a fabric cycle, with the
  // first one sampled at the second fabric edge. The core's first status
  // round after the pulse waits its 20 cycles (154 ns) and passes three
  // flops, so it reaches no read sampled up to edge 8.
  localparam real SCAN_PULSE_START = 5.0;
  localparam real SCAN_PULSE_END = 13.0;
  localparam int SCAN_READS = 24;
  localparam int SCAN_FIRST_EDGE = 2;
  localparam int SCAN_STALE_EDGES = 8;

  // A core reset pulse that lies between two fabric edges, with scan_mode
  // high. Every reset synchronizer passes its pin straight on, so the core
  // clears at once and the fabric never samples the pulse. The fabric then
  // keeps its last status copy, where a synchronizer that is not bypassed
  // holds the core reset for two fabric edges and shows the reset values.
  task automatic scan_mode_pulse();
    logic [31:0] kept;
    logic [31:0] value;
    int ids [SCAN_READS];
    int clear_edge;
    int last_stale;
    int first_clear;
    realtime pulse_edge;
    string trace;

    // Enter the test mode with both clocks running
    // Wait out a status round first, since the last block can still be on
    // its way to the fabric's copy (a gate-level run read 0 after ten cycles).
    scan_mode = 1'b1;
    wait_cycles(100);
    ahb_read(ADDR_BURSTS, kept);
    if (kept[15:0] == 16'd0) begin
      fail("bench fault: BURSTS reads 0 before the test-mode pulse, so a kept copy cannot show");
    end
    $display("scan mode: BURSTS %0d before a core reset pulse from %0.1f to %0.1f ns after a fabric edge",
             kept, SCAN_PULSE_START, SCAN_PULSE_END);

    // Hold reads back until the pulse has ended
    ahb_hold = 1'b1;
    for (int read = 0; read < SCAN_READS; read++) begin
      ids[read] = ahb_issue(1'b0, ADDR_BURSTS, 32'd0);
    end

    // Pulse the core reset between two fabric edges
    @(posedge fabric_clk);
    pulse_edge = $realtime;
    #(SCAN_PULSE_START);
    core_reset_assert();
    #(pulse_edge + SCAN_PULSE_END - $realtime);
    core_reset_release();
    ahb_hold = 1'b0;
    ahb_wait(ids[SCAN_READS - 1]);

    // Reads a round after the release show the cleared counters
    clear_edge = int'($ceil((SCAN_PULSE_END + ROUND_CYCLES * core_period) / FABRIC_PERIOD));

    // Check each read by the fabric edge that sampled it
    last_stale = 0;
    first_clear = 0;
    trace = "";
    for (int read = 0; read < SCAN_READS; read++) begin
      int sampled;
      sampled = SCAN_FIRST_EDGE + read;
      value = ahb_result[ids[read]];
      trace = {trace, $sformatf(" %0d", value)};
      if (value === kept && first_clear == 0) begin
        last_stale = sampled;
      end else if (value === 32'd0) begin
        if (first_clear == 0) begin
          first_clear = sampled;
        end
      end else begin
        fail($sformatf("BURSTS read 0x%08x at fabric edge %0d after the test-mode pulse, expected %0d up to the first 0, then 0",
                       value, sampled, kept));
      end
      if (sampled <= SCAN_STALE_EDGES && value !== kept) begin
        fail($sformatf("BURSTS read 0x%08x at fabric edge %0d after the test-mode pulse, expected the kept %0d",
                       value, sampled, kept));
      end
      if (sampled >= clear_edge && value !== 32'd0) begin
        fail($sformatf("BURSTS read 0x%08x at fabric edge %0d after the test-mode pulse, expected the cleared 0",
                       value, sampled));
      end
    end
    $display("scan mode: BURSTS at fabric edges %0d to %0d after the pulse:%s", SCAN_FIRST_EDGE,
             SCAN_FIRST_EDGE + SCAN_READS - 1, trace);
    $display("scan mode: kept copy through edge %0d, cleared counters from edge %0d (bounds %0d and %0d)",
             last_stale, first_clear, SCAN_STALE_EDGES, clear_edge);

    // Leave the test mode once every synchronizer holds 1 again
    scan_mode = 1'b0;
    wait_cycles(10);
    read_counters();
  endtask

  // ---------------------------------------------------------------------
  // Start

  initial begin
    errors = 0;
    bench_ready = 1'b0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    history_used = 0;
    status_reads_checked = 0;
    core_epoch = 0;
    watchdog_cycles = 200000;
    hreadyout_free_after = NEVER;
    core_release_time = 0.0;
    fabric_release_time = 0.0;
    core_edges_since_release = 0;
    fabric_edges_since_release = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, seed %0d, LANES %0d, budget %0d cycles", test_name, seed, LANES, BUDGET_CYCLES);
    load_vectors();
    history_add(0);
    case (test_name)
      "workload": run_workload();
      "core_reset_input": run_core_reset_input();
      "core_reset_output": run_core_reset_output();
      "fabric_reset": run_fabric_reset();
      "backpressure": run_backpressure();
      "framing_short": run_framing_short();
      "malformed": run_malformed();
      "config_sweep": run_config_sweep();
      "passes": run_passes();
      "registers": run_registers();
      "crafted": run_crafted();
      "reset_release": run_reset_release();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
