// Hop phase and frequency table

module prx_hop_table (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        burst_start,
  input  logic        phase_lookup,
  input  logic [6:0]  phase_symbol,
  output logic [15:0] phase_start,
  output logic [15:0] phase_step,
  input  logic [3:0]  estimate_hop,
  output logic [15:0] estimate_theta,
  output logic [15:0] estimate_freq,
  input  logic        update_en,
  input  logic [3:0]  update_hop,
  input  logic [15:0] update_theta,
  input  logic [15:0] update_freq
);

  logic              clk;
  logic [15:0][15:0] theta;
  logic [15:0][15:0] freq;
  logic [15:0]       lookup_theta;
  logic [15:0]       lookup_freq;
  logic [2:0]        lookup_position;
  logic [10:0]       advance;
  logic [10:0]       phase_high;

  // gate the clock except on a clear, lookup or update
  prx_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (burst_start | phase_lookup | update_en),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // estimates, cleared at the start of a burst
  always_ff @(posedge clk) begin
    if (burst_start) begin
      theta <= '0;
      freq <= '0;
    end else if (update_en) begin
      theta[update_hop] <= update_theta;
      freq[update_hop] <= update_freq;
    end
  end

  assign estimate_theta = theta[estimate_hop];
  assign estimate_freq = freq[estimate_hop];

  // select the symbol's hop
  // The selected estimate is registered and the start phase is summed after
  // the register, so the select and the sum fall in different cycles and the
  // result is still valid in the cycle after the lookup.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_theta <= 16'd0;
      lookup_freq <= 16'd0;
      lookup_position <= 3'd0;
    end else if (phase_lookup) begin
      lookup_theta <= theta[phase_symbol[6:3]];
      lookup_freq <= freq[phase_symbol[6:3]];
      lookup_position <= phase_symbol[2:0];
    end
  end

  // start phase theta + 32 * j * freq, of which only 11 bits move
  assign advance = (lookup_position[0] ? lookup_freq[10:0] : 11'd0)
                 + (lookup_position[1] ? {lookup_freq[9:0], 1'b0} : 11'd0)
                 + (lookup_position[2] ? {lookup_freq[8:0], 2'b00} : 11'd0);
  assign phase_high = lookup_theta[15:5] + advance;
  assign phase_start = {phase_high, lookup_theta[4:0]};
  assign phase_step = lookup_freq;

endmodule
