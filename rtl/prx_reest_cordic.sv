// Vectoring CORDIC, one step a cycle

module prx_reest_cordic (
  input  logic        clk,
  input  logic        load,
  input  logic [10:0] x_in,
  input  logic [10:0] y_in,
  input  logic        iterate,
  input  logic [3:0]  index,
  output logic [15:0] angle
);

  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [15:0] x_start;
  logic signed [15:0] y_start;
  logic signed [15:0] x_shifted;
  logic signed [15:0] y_shifted;
  logic [15:0]        arctangent;

  // start in the right half-plane
  assign x_start = {{2{x_in[10]}}, x_in, 3'b000};
  assign y_start = {{2{y_in[10]}}, y_in, 3'b000};

  assign x_shifted = x >>> index;
  assign y_shifted = y >>> index;

  always_comb begin
    case (index)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      default: arctangent = 16'd20;
    endcase
  end

  // rotate towards the x axis
  always_ff @(posedge clk) begin
    if (load) begin
      x <= x_in[10] ? -x_start : x_start;
      y <= x_in[10] ? -y_start : y_start;
      angle <= x_in[10] ? 16'h8000 : 16'h0000;
    end else if (iterate) begin
      if (!y[15]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + arctangent;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - arctangent;
      end
    end
  end

endmodule
