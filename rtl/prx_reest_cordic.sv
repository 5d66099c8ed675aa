// Vectoring CORDIC, one stage a step

module prx_reest_cordic (
  input  logic        clk,
  input  logic [13:0] x_in,
  input  logic [13:0] y_in,
  output logic [15:0] angle
);

  localparam logic [15:0] ARCTANGENT [0:9] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651,
    16'd326, 16'd163, 16'd81, 16'd41, 16'd20
  };

  logic signed [15:0] x_start;
  logic signed [15:0] y_start;
  logic signed [15:0] y_first;
  logic signed [15:0] x [0:8];
  logic signed [15:0] y [0:9];
  logic [8:0]         x_clockwise;
  logic [8:0]         y_clockwise;
  logic [15:0]        stage_angle [0:10];

  // start in the right half-plane
  assign x_start = {{2{x_in[13]}}, x_in};
  assign y_start = {{2{y_in[13]}}, y_in};
  assign y_first = x_in[13] ? -y_start : y_start;

  always_ff @(posedge clk) begin
    x[0] <= x_in[13] ? -x_start : x_start;
    y[0] <= y_first;
    x_clockwise[0] <= !y_first[15];
    y_clockwise[0] <= !y_first[15];
    stage_angle[0] <= x_in[13] ? 16'h8000 : 16'h0000;
  end

  // rotate towards the x axis
  // Each step has a stage of its own, with its shift wired, so no shifter or
  // step count sits in the carry path. The two half sums enter four cycles
  // apart and share the stages. The x and y adders take the direction from
  // their own copies of the sign of y, which would else fan out to some fifty
  // pins ahead of the carry chain.
  for (genvar k = 0; k < 10; k++) begin : g_step
    always_ff @(posedge clk) begin
      if (!y[k][15]) begin
        stage_angle[k + 1] <= stage_angle[k] + ARCTANGENT[k];
      end else begin
        stage_angle[k + 1] <= stage_angle[k] - ARCTANGENT[k];
      end
    end

    // the last step turns the angle alone
    if (k < 9) begin : g_rotate
      logic signed [15:0] y_next;

      assign y_next = y_clockwise[k] ? y[k] - (x[k] >>> k) : y[k] + (x[k] >>> k);

      always_ff @(posedge clk) begin
        y[k + 1] <= y_next;
      end

      // only the last angle step needs y after step 8
      if (k < 8) begin : g_carry
        always_ff @(posedge clk) begin
          x[k + 1] <= x_clockwise[k] ? x[k] + (y[k] >>> k) : x[k] - (y[k] >>> k);
          x_clockwise[k + 1] <= !y_next[15];
          y_clockwise[k + 1] <= !y_next[15];
        end
      end
    end
  end

  assign angle = stage_angle[10];

endmodule
