// Layered min-sum decoder

module prx_ldpc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         last_pass,
  output logic         busy,
  output logic         done,
  output logic         parity_fail,
  output logic [7:0]   unsatisfied,
  output logic         post_rd_en,
  output logic [7:0]   post_rd_addr,
  input  logic [255:0] post_rd_data,
  output logic         post_wr_en,
  output logic [7:0]   post_wr_addr,
  output logic [255:0] post_wr_data
);

  localparam logic [7:0] DECODE_LAST_STEP = 8'd127;
  localparam logic [7:0] SWEEP_LAST_STEP = 8'd191;
  localparam logic [7:0] PREFETCH_LEAD = 8'd10;

  logic         datapath_clk;
  logic         accept;
  logic         sweep_enable;

  logic         read_valid;
  logic [7:0]   read_step;
  logic [7:0]   lookup_step;
  logic [7:0]   last_step;
  logic         read_more;
  logic [4:0]   read_offset;
  logic [2:0]   next_layer;
  logic [7:0][8:0] read_row;
  logic [7:0][8:0] first_read_row;
  logic [7:0][8:0] read_entries;

  logic         capture_valid;
  logic [7:0]   capture_step;
  logic [3:0]   capture_column;
  logic [4:0]   capture_offset;
  logic         subtract_valid;
  logic [7:0]   subtract_step;
  logic         search_valid;
  logic [7:0]   search_step;

  logic         hit_new;
  logic         hit_old;
  logic [7:0]   forward_use_new;
  logic [7:0]   forward_use_old;
  logic [7:0]   forward_use_memory;
  logic         forward_new_valid;
  logic [3:0]   forward_new_column;
  logic [255:0] forward_new_data;
  logic [255:0] forward_old_data;
  logic [255:0] posterior_word;
  logic [255:0] lane_word;

  logic [7:0][11:0] write_row;
  logic [7:0][11:0] write_entries;
  logic [7:0][2:0] entry_row;
  logic [7:0][2:0] select_entries;
  logic         write_lookup_valid;
  logic [4:0]   write_lookup_visit;
  logic [2:0]   write_lookup_position;
  logic         select_valid;
  logic [4:0]   select_visit;
  logic [2:0]   select_position;
  logic [3:0]   select_column;
  logic [2:0]   select_slot;
  logic [4:0]   select_offset;
  logic         select_bypass;
  logic [2:0]   select_entry;
  logic         message_valid;
  logic [4:0]   message_visit;
  logic [2:0]   message_position;
  logic [3:0]   message_column;
  logic [7:0]   message_selects [0:7];
  logic [2:0]   message_entry;
  logic [2:0]   store_entry;
  logic [4:0]   message_shift;
  logic         write_valid;
  logic         write_last;
  logic [3:0]   write_column;
  logic [255:0] updated_word;

  logic         check_rd_en;
  logic [7:0]   check_rd_addr;
  logic [7:0]   check_step;
  logic         check_pending;
  logic [2:0]   check_pending_word;
  logic         prefetch_valid;
  logic [2:0]   prefetch_word;
  logic [95:0]  check_rd_data;
  logic         state_transfer;
  logic         check_wr_en;
  logic [7:0]   check_wr_addr;
  logic [95:0]  check_wr_data;
  logic [767:0] final_states;
  logic [31:0]  parities;

  logic         count_valid;
  logic         count_last;
  logic [3:0]   group_counts [0:3];
  logic         accumulate_valid;
  logic         accumulate_last;
  logic [8:0]   unsatisfied_count;
  logic [5:0]   layer_count;

  // Gate the datapath clock outside decoding
  prx_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Start, busy and the sweep choice
  assign accept = start && !busy;

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(start && busy));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      sweep_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= (write_last && !sweep_enable) || accumulate_last;
      if (accept) begin
        busy <= 1'b1;
        sweep_enable <= last_pass;
      end else if ((write_last && !sweep_enable) || accumulate_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Column tables, one row a layer
  // Each row is registered before a slot or position is picked from it,
  // because synthesis flattens a 64-entry table into some 25 gate levels.
  assign next_layer = lookup_step[5:3] + 3'd1;

  prx_ldpc_code u_code (
    .read_layer     (next_layer),
    .read_row       (read_row),
    .first_read_row (first_read_row),
    .write_layer    (capture_step[5:3]),
    .write_row      (write_row),
    .entry_visit    (capture_step[6:3]),
    .entry_row      (entry_row)
  );

  // Read one column a cycle, eight a layer, layers back to back
  // lookup_step is the step of the next read. The first read of a start and
  // the row of its first layer are constants, so that start reaches no table.
  assign last_step = sweep_enable ? SWEEP_LAST_STEP : DECODE_LAST_STEP;
  assign read_more = read_valid && (read_step != last_step);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_step <= 8'd0;
      lookup_step <= 8'd0;
      read_offset <= 5'd0;
      post_rd_addr <= 8'd0;
    end else if (accept) begin
      read_valid <= 1'b1;
      read_step <= 8'd0;
      lookup_step <= 8'd1;
      read_offset <= first_read_row[0][4:0];
      post_rd_addr <= {4'd0, first_read_row[0][8:5]};
    end else if (read_more) begin
      read_valid <= 1'b1;
      read_step <= lookup_step;
      lookup_step <= lookup_step + 8'd1;
      read_offset <= read_entries[lookup_step[2:0]][4:0];
      post_rd_addr <= {4'd0, read_entries[lookup_step[2:0]][8:5]};
    end else begin
      read_valid <= 1'b0;
    end
  end

  // Load the next layer's row with the last read of a layer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_entries <= '0;
    end else if (accept) begin
      read_entries <= first_read_row;
    end else if (read_more && lookup_step[2:0] == 3'd7) begin
      read_entries <= read_row;
    end
  end

  assign post_rd_en = read_valid;

  // Follow each read through capture, subtraction and minimum search
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
      capture_step <= 8'd0;
      capture_column <= 4'd0;
      capture_offset <= 5'd0;
      subtract_valid <= 1'b0;
      subtract_step <= 8'd0;
      search_valid <= 1'b0;
      search_step <= 8'd0;
    end else begin
      capture_valid <= read_valid;
      capture_step <= read_step;
      capture_column <= post_rd_addr[3:0];
      capture_offset <= read_offset;
      subtract_valid <= capture_valid;
      subtract_step <= capture_step;
      search_valid <= subtract_valid;
      search_step <= subtract_step;
    end
  end

  // Forward the last two writes around the posterior memory
  // A read sees a write through the memory only when the write landed a
  // cycle earlier, so the writes in the read's own cycle and the next one
  // are matched here, a cycle ahead of the subtraction.
  assign hit_new = write_valid && (write_column == capture_column);
  assign hit_old = forward_new_valid && (forward_new_column == capture_column);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      forward_new_valid <= 1'b0;
      forward_new_column <= 4'd0;
    end else begin
      forward_new_valid <= write_valid;
      forward_new_column <= write_column;
    end
  end

  // Register the select once for each macro's 32 bits
  // The copies keep the select beside its macro, so that no flop drives the
  // whole word across the band.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      forward_use_new <= 8'd0;
      forward_use_old <= 8'd0;
      forward_use_memory <= 8'hFF;
    end else begin
      forward_use_new <= {8{hit_new}};
      forward_use_old <= {8{!hit_new && hit_old}};
      forward_use_memory <= {8{!hit_new && !hit_old}};
    end
  end

  always_ff @(posedge datapath_clk) begin
    forward_new_data <= post_wr_data;
    forward_old_data <= forward_new_data;
  end

  // Select the newest posterior beside each macro
  for (genvar macro = 0; macro < 8; macro++) begin : g_forward
    assign posterior_word[32 * macro +: 32] = ({32{forward_use_new[macro]}} & forward_new_data[32 * macro +: 32])
                                            | ({32{forward_use_old[macro]}} & forward_old_data[32 * macro +: 32])
                                            | ({32{forward_use_memory[macro]}} & post_rd_data[32 * macro +: 32]);
  end

  // Rotate it onto the lanes
  prx_ldpc_rotate u_read_rotate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .next_amount (capture_offset),
    .data        (posterior_word),
    .rotated     (lane_word)
  );

  // Step through each layer's writes after its last minimum search
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_lookup_valid <= 1'b0;
      write_lookup_visit <= 5'd0;
      write_lookup_position <= 3'd0;
      write_entries <= '0;
      select_entries <= '0;
    end else if (capture_valid && !capture_step[7] && capture_step[2:0] == 3'd7) begin
      write_lookup_valid <= 1'b1;
      write_lookup_visit <= capture_step[7:3];
      write_lookup_position <= 3'd0;
      write_entries <= write_row;
      select_entries <= entry_row;
    end else if (write_lookup_valid && write_lookup_position != 3'd7) begin
      write_lookup_position <= write_lookup_position + 3'd1;
    end else begin
      write_lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      select_visit <= 5'd0;
      select_position <= 3'd0;
      select_column <= 4'd0;
      select_slot <= 3'd0;
      select_offset <= 5'd0;
      select_bypass <= 1'b0;
      select_entry <= 3'd0;
    end else begin
      select_valid <= write_lookup_valid;
      select_visit <= write_lookup_visit;
      select_position <= write_lookup_position;
      select_column <= write_entries[write_lookup_position][11:8];
      select_slot <= write_entries[write_lookup_position][7:5];
      select_offset <= write_entries[write_lookup_position][4:0];
      select_bypass <= (write_lookup_position == 3'd0) && (write_entries[0][7:5] == 3'd7);
      select_entry <= select_entries[write_lookup_position];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      message_valid <= 1'b0;
      message_visit <= 5'd0;
      message_position <= 3'd0;
      message_column <= 4'd0;
      message_entry <= 3'd0;
      message_shift <= 5'd0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_column <= 4'd0;
    end else begin
      message_valid <= select_valid;
      message_visit <= select_visit;
      message_position <= select_position;
      message_column <= select_column;
      message_entry <= select_entry;
      message_shift <= 5'd0 - select_offset;
      write_valid <= message_valid;
      write_last <= message_valid && (message_visit == 5'd15) && (message_position == 3'd7);
      write_column <= message_column;
    end
  end

  // Decode the message slot for every four lanes
  // Each copy drives only its own lanes' sign and magnitude selects, which
  // sit on the message and add path.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      message_selects <= '{default: 8'd1};
    end else begin
      message_selects <= '{default: 8'b1 << select_slot};
    end
  end

  // Check state prefetch for the second iteration
  // Layer v's eight words are read from ten cycles before its first read,
  // so that every lane holds its old state from the first column on. No word
  // is due with the first read of a start.
  assign check_step = lookup_step + PREFETCH_LEAD;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_rd_en <= 1'b0;
      check_rd_addr <= 8'd0;
      check_pending <= 1'b0;
      check_pending_word <= 3'd0;
      prefetch_valid <= 1'b0;
      prefetch_word <= 3'd0;
    end else begin
      check_rd_en <= read_more && (check_step[7:6] == 2'b01);
      check_rd_addr <= {2'd0, check_step[5:0]};
      check_pending <= check_rd_en;
      check_pending_word <= check_rd_addr[2:0];
      prefetch_valid <= check_pending;
      prefetch_word <= check_pending_word;
    end
  end

  assign state_transfer = read_valid && (read_step[7:6] == 2'b01) && (read_step[2:0] == 3'd0);

  // Store each difference in the entry that the previous layer freed
  // The write of position k in one layer reads its entry a cycle before the
  // next layer stores slot k, so that entry is reused and eight entries hold
  // two layers. The first visit of a start stores slot k in entry k.
  assign store_entry = (search_step[6:3] == 4'd0) ? search_step[2:0] : message_entry;

  // Lanes
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    prx_ldpc_lane u_lane (
      .clk            (datapath_clk),
      .old_use        (capture_valid && capture_step[7:6] == 2'b01),
      .old_slot       (capture_step[2:0]),
      .posterior      (lane_word[8 * lane +: 8]),
      .store_enable   (search_valid && !search_step[7]),
      .store_entry    (store_entry),
      .search_enable  (search_valid),
      .search_first   (search_step[2:0] == 3'd0),
      .search_last    (search_valid && search_step[2:0] == 3'd7),
      .search_slot    (search_step[2:0]),
      .select_entry   (select_entry),
      .select_bypass  (select_bypass),
      .message_select (message_selects[lane / 4]),
      .updated        (updated_word[8 * lane +: 8]),
      .prefetch_load  (prefetch_valid && prefetch_word == 3'(lane / 4)),
      .prefetch_state (check_rd_data[24 * (lane % 4) +: 24]),
      .state_transfer (state_transfer),
      .final_state    (final_states[24 * lane +: 24])
    );

    assign parities[lane] = final_states[24 * lane + 23];
  end

  // Rotate back and write
  prx_ldpc_rotate u_write_rotate (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .next_amount (message_shift),
    .data        (updated_word),
    .rotated     (post_wr_data)
  );

  assign post_wr_en = write_valid;
  assign post_wr_addr = {4'd0, write_column};

  // Store each layer's new check state in the first iteration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_wr_en <= 1'b0;
      check_wr_addr <= 8'd0;
    end else begin
      check_wr_en <= message_valid && !message_visit[3];
      check_wr_addr <= {2'd0, message_visit[2:0], message_position};
    end
  end

  always_ff @(posedge datapath_clk) begin
    check_wr_data <= final_states[96 * message_position +: 96];
  end

  prx_sram_tp256x32 u_check_sram_0 (
    .clk     (core_clk),
    .rd_en   (check_rd_en),
    .rd_addr (check_rd_addr),
    .rd_data (check_rd_data[31:0]),
    .wr_en   (check_wr_en),
    .wr_addr (check_wr_addr),
    .wr_data (check_wr_data[31:0])
  );

  prx_sram_tp256x32 u_check_sram_1 (
    .clk     (core_clk),
    .rd_en   (check_rd_en),
    .rd_addr (check_rd_addr),
    .rd_data (check_rd_data[63:32]),
    .wr_en   (check_wr_en),
    .wr_addr (check_wr_addr),
    .wr_data (check_wr_data[63:32])
  );

  prx_sram_tp256x32 u_check_sram_2 (
    .clk     (core_clk),
    .rd_en   (check_rd_en),
    .rd_addr (check_rd_addr),
    .rd_data (check_rd_data[95:64]),
    .wr_en   (check_wr_en),
    .wr_addr (check_wr_addr),
    .wr_data (check_wr_data[95:64])
  );

  // Count unsatisfied checks in the parity sweep
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_valid <= 1'b0;
      count_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      count_valid <= search_valid && search_step[7] && (search_step[2:0] == 3'd7);
      count_last <= search_valid && (search_step == SWEEP_LAST_STEP);
      accumulate_valid <= count_valid;
      accumulate_last <= count_last;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    always_ff @(posedge datapath_clk) begin
      group_counts[group] <= 4'(parities[8 * group + 0]) + 4'(parities[8 * group + 1])
                           + 4'(parities[8 * group + 2]) + 4'(parities[8 * group + 3])
                           + 4'(parities[8 * group + 4]) + 4'(parities[8 * group + 5])
                           + 4'(parities[8 * group + 6]) + 4'(parities[8 * group + 7]);
    end
  end

  assign layer_count = 6'(group_counts[0]) + 6'(group_counts[1]) + 6'(group_counts[2]) + 6'(group_counts[3]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unsatisfied_count <= 9'd0;
    end else if (accept) begin
      unsatisfied_count <= 9'd0;
    end else if (accumulate_valid) begin
      unsatisfied_count <= unsatisfied_count + 9'(layer_count);
    end
  end

  assign unsatisfied = unsatisfied_count[8] ? 8'hFF : unsatisfied_count[7:0];
  assign parity_fail = (unsatisfied_count != 9'd0);

endmodule
