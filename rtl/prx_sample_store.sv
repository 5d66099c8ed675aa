// Sample buffers and lane feed

module prx_sample_store #(
  parameter int LANES = 8,
  parameter int ENABLE_LEAD = 1,
  parameter int ENABLE_TAIL = 44
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    sample_wr_en,
  input  logic                    sample_wr_buffer,
  input  logic [9:0]              sample_wr_beat,
  input  logic [63:0]             sample_wr_data,

  input  logic                    read_buffer,
  input  logic [10:0]             read_length,
  input  logic                    pass_start,
  input  logic [4:0]              hops_ready,
  output logic                    lanes_fed,

  output logic                    phase_lookup,
  output logic [6:0]              phase_symbol,
  input  logic [15:0]             phase_start,
  input  logic [15:0]             phase_step,

  output logic [LANES-1:0]        lane_enable,
  output logic [LANES-1:0]        lane_sample_valid,
  output logic [LANES-1:0]        lane_sample_first,
  output logic [LANES-1:0][7:0]   lane_sample_i,
  output logic [LANES-1:0][7:0]   lane_sample_q,
  output logic [LANES-1:0][15:0]  lane_phase_start,
  output logic [LANES-1:0][15:0]  lane_phase_step
);

  localparam int Symbols = 128;
  localparam int WordsPerSymbol = 8;
  localparam int MacroWords = 512;
  localparam int SymbolsPerMacro = Symbols / 2;
  localparam int Pairs = (LANES + 1) / 2;

  // Pairs share a read slot modulo four and use opposite macros. The offsets
  // are spread so that the two phase lookups of every pair fit between those
  // of its neighbours.
  function automatic int pair_offset(input int pair);
    return 2 * pair + ((pair >= 2) ? 1 : 0);
  endfunction

  localparam int Rounds = (Symbols + LANES - 1) / LANES;
  localparam int LastRoundLanes = Symbols - (Rounds - 1) * LANES;
  localparam int LastOffset = pair_offset((LastRoundLanes + 1) / 2 - 1);
  localparam int FedTime = LastOffset + 36;
  localparam int WarmCycles = (ENABLE_LEAD > 5) ? ((ENABLE_LEAD - 2) / 4) * 4 : 0;
  localparam logic [5:0] FirstTimer = 6'(31 - WarmCycles);
  localparam logic [7:0] LaneStep = 8'(LANES);

  // Check the buffer layout at elaboration
  if (SymbolsPerMacro * WordsPerSymbol != MacroWords) begin : gen_layout_check
    $error("a sample macro must hold exactly 64 symbols");
  end

  if (LANES < 2 || LANES > 8) begin : gen_lanes_check
    $error("LANES must lie in 2 to 8");
  end

  if (ENABLE_LEAD > 36 || ENABLE_TAIL > 255) begin : gen_enable_check
    $error("lane enable lead or tail out of range");
  end

  // Round engine
  logic       running;
  logic [7:0] round_base;
  logic [6:0] issued_base;
  logic [5:0] round_timer;
  logic       last_issued;
  logic [7:0] round_end;
  logic [3:0] round_last_hop;
  logic       timer_open;
  logic       round_go;
  logic [7:0] go_line;

  assign round_end = round_base + LaneStep - 8'd1;
  assign round_last_hop = round_end[7] ? 4'd15 : round_end[6:3];
  assign timer_open = (round_timer >= 6'd31) & (round_timer[1:0] == 2'd3);
  assign round_go = running & timer_open & (hops_ready > {1'b0, round_last_hop});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      round_base <= 8'd0;
      round_timer <= 6'd63;
      last_issued <= 1'b0;
      go_line <= 8'd0;
    end else begin
      go_line <= {go_line[6:0], round_go};
      if (pass_start) begin
        running <= 1'b1;
        round_base <= 8'd0;
        round_timer <= FirstTimer;
        last_issued <= 1'b0;
      end else if (round_go) begin
        round_base <= round_base + LaneStep;
        round_timer <= 6'd0;
        if (round_base + LaneStep >= 8'd128) begin
          running <= 1'b0;
          last_issued <= 1'b1;
        end
      end else if (round_timer != 6'd63) begin
        round_timer <= round_timer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_go) begin
      issued_base <= round_base[6:0];
    end
  end

  // Report the last round fed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_fed <= 1'b0;
    end else begin
      lanes_fed <= last_issued & ~running & (round_timer == 6'(FedTime - 1));
    end
  end

  // Lane clock enable
  logic [7:0] tail_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      tail_count <= 8'd0;
    end else begin
      if (pass_start) begin
        lane_enable <= '1;
        tail_count <= 8'd0;
      end else if (lanes_fed) begin
        tail_count <= 8'(ENABLE_TAIL);
      end else if (tail_count > 8'd1) begin
        tail_count <= tail_count - 8'd1;
      end else if (tail_count == 8'd1) begin
        tail_count <= 8'd0;
        lane_enable <= '0;
      end
    end
  end

  // Pair state
  logic [Pairs-1:0]       pair_active;
  logic [Pairs-1:0][4:0]  pair_count;
  logic [Pairs-1:0][6:0]  pair_symbol;
  logic [Pairs-1:0][1:0]  pair_valid;
  logic [Pairs-1:0][1:0]  pair_full;
  logic [Pairs-1:0][1:0]  pair_partial;
  logic [Pairs-1:0]       pair_swap;

  logic [Pairs-1:0]       pair_start;
  logic [Pairs-1:0][6:0]  pair_start_high;
  logic [Pairs-1:0]       pair_start_valid;
  logic [Pairs-1:0]       pair_request;
  logic [Pairs-1:0]       pair_load;
  logic [Pairs-1:0][1:0]  pair_zero;

  logic [7:0] length_symbol;

  assign length_symbol = read_length[10:3];

  for (genvar m = 0; m < Pairs; m++) begin : gen_pair
    localparam int Offset = pair_offset(m);
    logic       start;
    logic [7:0] symbol_low;
    logic [7:0] symbol_high;

    assign start = go_line[Offset];
    assign symbol_low = {1'b0, issued_base} + 8'(2 * m);
    assign symbol_high = symbol_low + 8'd1;
    assign pair_start[m] = start;
    assign pair_start_high[m] = symbol_high[6:0];
    assign pair_start_valid[m] = (2 * m + 1 < LANES) && (symbol_high < 8'd128);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_active[m] <= 1'b0;
        pair_count[m] <= 5'd0;
      end else if (start) begin
        pair_active[m] <= 1'b1;
        pair_count[m] <= 5'd0;
      end else if (pair_active[m]) begin
        pair_active[m] <= pair_count[m] != 5'd30;
        pair_count[m] <= pair_count[m] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        pair_symbol[m] <= symbol_low[6:0];
        pair_valid[m][0] <= symbol_low < 8'd128;
        pair_valid[m][1] <= (2 * m + 1 < LANES) && (symbol_high < 8'd128);
        pair_full[m][0] <= symbol_low < length_symbol;
        pair_full[m][1] <= symbol_high < length_symbol;
        pair_partial[m][0] <= symbol_low == length_symbol;
        pair_partial[m][1] <= symbol_high == length_symbol;
        pair_swap[m] <= issued_base[0];
      end
    end

    assign pair_request[m] = pair_active[m] & (pair_count[m][1:0] == 2'd0);
    assign pair_load[m] = pair_active[m] & (pair_count[m][1:0] == 2'd2);

    // Zero the words at or beyond the stored length
    for (genvar j = 0; j < 2; j++) begin : gen_zero
      assign pair_zero[m][j] = ~pair_full[m][j] & (~pair_partial[m][j] | (pair_count[m][4:2] >= read_length[2:0]));
    end
  end

  // Select the requesting pair
  // Offsets differ modulo four, so at most one pair requests in a cycle.
  logic       west_request;
  logic       east_request;
  logic [8:0] west_address;
  logic [8:0] east_address;

  always_comb begin
    west_request = 1'b0;
    east_request = 1'b0;
    west_address = 9'd0;
    east_address = 9'd0;
    for (int m = 0; m < Pairs; m++) begin
      if (pair_request[m]) begin
        west_request = pair_swap[m] ? pair_valid[m][1] & ~pair_zero[m][1] : pair_valid[m][0] & ~pair_zero[m][0];
        east_request = pair_swap[m] ? pair_valid[m][0] & ~pair_zero[m][0] : pair_valid[m][1] & ~pair_zero[m][1];
        west_address = {pair_symbol[m][6:1] + {5'd0, pair_swap[m]}, pair_count[m][4:2]};
        east_address = {pair_symbol[m][6:1], pair_count[m][4:2]};
      end
    end
  end

  // Macro ports
  logic [3:0]       macro_write;
  logic [3:0]       macro_read;
  logic [3:0][63:0] macro_rdata;
  logic [8:0]       write_address;

  assign write_address = {sample_wr_beat[9:4], sample_wr_beat[2:0]};

  for (genvar n = 0; n < 4; n++) begin : gen_port
    assign macro_write[n] = sample_wr_en & (sample_wr_buffer == n[0]) & (sample_wr_beat[3] == n[1]);
    assign macro_read[n] = (read_buffer == n[0]) & (n[1] ? east_request : west_request);
  end

  prx_sram_sp512x64 u_sram_0 (
    .clk    (clk),
    .enable (macro_write[0] | macro_read[0]),
    .write  (macro_write[0]),
    .addr   (macro_write[0] ? write_address : west_address),
    .wdata  (sample_wr_data),
    .rdata  (macro_rdata[0])
  );

  prx_sram_sp512x64 u_sram_1 (
    .clk    (clk),
    .enable (macro_write[1] | macro_read[1]),
    .write  (macro_write[1]),
    .addr   (macro_write[1] ? write_address : west_address),
    .wdata  (sample_wr_data),
    .rdata  (macro_rdata[1])
  );

  prx_sram_sp512x64 u_sram_2 (
    .clk    (clk),
    .enable (macro_write[2] | macro_read[2]),
    .write  (macro_write[2]),
    .addr   (macro_write[2] ? write_address : east_address),
    .wdata  (sample_wr_data),
    .rdata  (macro_rdata[2])
  );

  prx_sram_sp512x64 u_sram_3 (
    .clk    (clk),
    .enable (macro_write[3] | macro_read[3]),
    .write  (macro_write[3]),
    .addr   (macro_write[3] ? write_address : east_address),
    .wdata  (sample_wr_data),
    .rdata  (macro_rdata[3])
  );

  // A buffer is never written while the lanes read it
  assert property (@(posedge clk) disable iff (!rst_n) (macro_write & macro_read) == 4'd0);

  // Read data of the buffer in use
  logic [63:0] west_rdata;
  logic [63:0] east_rdata;

  assign west_rdata = read_buffer ? macro_rdata[1] : macro_rdata[0];
  assign east_rdata = read_buffer ? macro_rdata[3] : macro_rdata[2];

  // Phase lookups
  // The odd lane of a pair is looked up first and its result waits one
  // cycle, so both lanes of the pair change phase on their first sample.
  // The request is registered, decided a cycle ahead from the pair's start
  // and first cycle, to keep the pair counters out of the hop table's select.
  logic [31:0] phase_hold;
  logic        hold_load;
  logic        lookup_next;
  logic [6:0]  symbol_next;

  always_comb begin
    lookup_next = 1'b0;
    symbol_next = 7'd0;
    hold_load = 1'b0;
    for (int m = 0; m < Pairs; m++) begin
      if (pair_start[m]) begin
        lookup_next = pair_start_valid[m];
        symbol_next = pair_start_high[m];
      end
      if (pair_active[m] && pair_count[m] == 5'd0) begin
        lookup_next = pair_valid[m][0];
        symbol_next = pair_symbol[m];
      end
      if (pair_active[m] && pair_count[m] == 5'd1) begin
        hold_load = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_lookup <= 1'b0;
    end else begin
      phase_lookup <= lookup_next;
    end
  end

  always_ff @(posedge clk) begin
    phase_symbol <= symbol_next;
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      phase_hold <= {phase_start, phase_step};
    end
  end

  // Lane staging
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    localparam int Pair = k / 2;
    localparam int Side = k % 2;
    logic        load;
    logic        zero;
    logic [63:0] source;
    logic [63:0] word;
    logic [3:0]  pending;
    logic        first;

    assign load = pair_load[Pair] & pair_valid[Pair][Side];
    assign zero = pair_zero[Pair][Side];

    // Even LANES keep every lane on one macro; odd LANES alternate by round
    if (LANES % 2 == 0) begin : gen_fixed
      assign source = (Side == 0) ? west_rdata : east_rdata;
    end else begin : gen_select
      assign source = (pair_swap[Pair] ^ (Side == 1)) ? east_rdata : west_rdata;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        word <= zero ? 64'd0 : source;
      end else begin
        word <= {16'd0, word[63:16]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 4'd0;
        first <= 1'b0;
      end else if (load) begin
        pending <= 4'hf;
        first <= pair_count[Pair][4:2] == 3'd0;
      end else begin
        pending <= {1'b0, pending[3:1]};
        first <= 1'b0;
      end
    end

    assign lane_sample_valid[k] = pending[0];
    assign lane_sample_first[k] = first;
    assign lane_sample_i[k] = word[7:0];
    assign lane_sample_q[k] = word[15:8];

    always_ff @(posedge clk) begin
      if (load && pair_count[Pair][4:2] == 3'd0) begin
        lane_phase_start[k] <= (Side == 0) ? phase_start : phase_hold[31:16];
        lane_phase_step[k] <= (Side == 0) ? phase_step : phase_hold[15:0];
      end
    end
  end

endmodule
