// Decoder lane, one check row

module prx_ldpc_lane (
  input  logic        clk,
  input  logic        old_use,
  input  logic [2:0]  old_slot,
  input  logic [7:0]  posterior,
  input  logic        store_enable,
  input  logic [2:0]  store_entry,
  input  logic        search_enable,
  input  logic        search_first,
  input  logic        search_last,
  input  logic [2:0]  search_slot,
  input  logic [2:0]  select_entry,
  input  logic        select_bypass,
  input  logic [7:0]  message_select,
  output logic [7:0]  updated,
  input  logic        prefetch_load,
  input  logic [23:0] prefetch_state,
  input  logic        state_transfer,
  output logic [23:0] final_state
);

  localparam logic [5:0] MAGNITUDE_MAX = 6'd62;

  logic [23:0] prefetch;
  logic [23:0] old_state;
  logic [6:0]  old_message;
  logic [8:0]  old_negated;
  logic [8:0]  difference_next;
  logic [8:0]  difference;
  logic [8:0]  stored [0:7];
  logic [8:0]  complement;
  logic [5:0]  floored;
  logic [5:0]  negative_magnitude;
  logic [5:0]  positive_magnitude;
  logic [5:0]  magnitude;
  logic        lower1;
  logic        lower2;
  logic [5:0]  minimum1;
  logic [5:0]  minimum2;
  logic [2:0]  index;
  logic [7:0]  signs;
  logic        product;
  logic [5:0]  minimum1_next;
  logic [5:0]  minimum2_next;
  logic [2:0]  index_next;
  logic [7:0]  signs_next;
  logic        product_next;
  logic [8:0]  selected;
  logic [7:0]  index_select;
  logic        new_second;
  logic [5:0]  new_magnitude;
  logic        new_sign;
  logic [8:0]  total;
  logic [7:0]  saturated;

  // Check message of one edge from a state word
  // State bits: minimum 5:0, second minimum 11:6, index 14:12, edge signs 22:15, sign product 23
  function automatic logic [6:0] check_message(input logic [23:0] state, input logic [2:0] slot);
    logic [5:0] mag;
    logic       sign;
    mag = (state[14:12] == slot) ? state[11:6] : state[5:0];
    sign = state[23] ^ state[15 + slot];
    check_message = sign ? (7'd0 - {1'b0, mag}) : {1'b0, mag};
  endfunction

  // Nine-bit sum in two halves, the upper half formed for both carries
  // Synthesis sizes a single sum by its own estimate, which does not see
  // the band's wires, and builds a ripple chain of about 3 ns here. The two
  // upper sums are kept apart, so the chain is cut in two.
  function automatic logic [8:0] split_add(input logic [8:0] a, input logic [8:0] b, input logic carry_in);
    logic [4:0] low;
    logic [4:0] high_zero;
    logic [4:0] high_one;
    low = {1'b0, a[3:0]} + {1'b0, b[3:0]} + 5'(carry_in);
    high_zero = a[8:4] + b[8:4];
    high_one = a[8:4] + b[8:4] + 5'd1;
    split_add = {low[4] ? high_one : high_zero, low[3:0]};
  endfunction

  // Hold the next layer's state and take it over at the layer boundary
  always_ff @(posedge clk) begin
    if (prefetch_load) begin
      prefetch <= prefetch_state;
    end
  end

  always_ff @(posedge clk) begin
    if (state_transfer) begin
      old_state <= prefetch;
    end
  end

  // Negate the old message a cycle ahead of the subtraction
  assign old_message = check_message(old_state, old_slot);

  always_ff @(posedge clk) begin
    old_negated <= old_use ? (9'd0 - {{2{old_message[6]}}, old_message}) : 9'd0;
  end

  // Subtract the old message at full width
  assign difference_next = split_add({posterior[7], posterior}, old_negated, 1'b0);

  always_ff @(posedge clk) begin
    difference <= difference_next;
  end

  // Offset magnitude: min(|Q|, 63) - 1, floored at zero
  // For negative Q the complement equals |Q| - 1, so no negation is needed.
  assign complement = ~difference;
  assign floored = {difference[5:1], difference[0] || (difference[5:1] == 5'd0)};
  assign negative_magnitude = (complement[7:6] != 2'd0 || complement[5:0] == 6'd63) ? MAGNITUDE_MAX : complement[5:0];
  assign positive_magnitude = (difference[7:6] != 2'd0 || difference[5:0] == 6'd63) ? MAGNITUDE_MAX : (floored - 6'd1);
  assign magnitude = difference[8] ? negative_magnitude : positive_magnitude;

  // Compare without the decrement
  // For positive Q, Q - 1 < M equals Q <= M once a zero Q is counted as 1,
  // so the comparisons run beside the decrement instead of after it.
  assign lower1 = difference[8] ? (complement[7:6] == 2'd0 && complement[5:0] < minimum1) : (difference[7:6] == 2'd0 && floored <= minimum1);
  assign lower2 = difference[8] ? (complement[7:6] == 2'd0 && complement[5:0] < minimum2) : (difference[7:6] == 2'd0 && floored <= minimum2);

  // Search the two smallest magnitudes over the layer
  always_comb begin
    minimum1_next = minimum1;
    minimum2_next = minimum2;
    index_next = index;
    if (search_first) begin
      minimum1_next = magnitude;
      minimum2_next = MAGNITUDE_MAX;
      index_next = 3'd0;
    end else if (lower1) begin
      minimum1_next = magnitude;
      minimum2_next = minimum1;
      index_next = search_slot;
    end else if (lower2) begin
      minimum2_next = magnitude;
    end
  end

  always_comb begin
    signs_next = signs;
    signs_next[search_slot] = difference[8];
  end

  assign product_next = search_first ? difference[8] : (product ^ difference[8]);

  always_ff @(posedge clk) begin
    if (search_enable) begin
      minimum1 <= minimum1_next;
      minimum2 <= minimum2_next;
      index <= index_next;
      signs <= signs_next;
      product <= product_next;
    end
  end

  always_ff @(posedge clk) begin
    if (search_last) begin
      final_state <= {product_next, signs_next, index_next, minimum2_next, minimum1_next};
    end
  end

  // Store each difference from its register, off the subtraction path
  always_ff @(posedge clk) begin
    if (store_enable) begin
      stored[store_entry] <= difference;
    end
  end

  // Pick the stored difference of the column written next
  // A layer's slot 7 is stored in the cycle in which its first write may
  // select it, so that case takes the register itself.
  always_ff @(posedge clk) begin
    selected <= select_bypass ? difference : stored[select_entry];
  end

  // Add the new message back and saturate
  // A negative message is added as its complement with a carry in, so that
  // no negation sits in front of the adder.
  assign index_select = 8'b1 << final_state[14:12];
  assign new_second = |(index_select & message_select);
  assign new_magnitude = new_second ? final_state[11:6] : final_state[5:0];
  assign new_sign = final_state[23] ^ (|(final_state[22:15] & message_select));
  assign total = split_add(selected, {{3{new_sign}}, new_magnitude ^ {6{new_sign}}}, new_sign);

  prx_post_sat u_sat (
    .sum       (total),
    .posterior (saturated)
  );

  always_ff @(posedge clk) begin
    updated <= saturated;
  end

endmodule
