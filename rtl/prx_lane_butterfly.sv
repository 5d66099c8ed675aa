// Lane butterfly stage

module prx_lane_butterfly #(
  parameter int LOG_DEPTH = 4,
  parameter int WIDTH = 9,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start_in,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    start_out,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int DEPTH = 1 << LOG_DEPTH;

  logic [4:0]              position;
  logic                    busy;
  logic [4:0]              next_position;
  logic                    next_busy;
  logic                    pair;
  logic                    rotate;
  logic signed [WIDTH:0]   delay_re [DEPTH];
  logic signed [WIDTH:0]   delay_im [DEPTH];
  logic signed [WIDTH-1:0] held_re;
  logic signed [WIDTH-1:0] held_im;
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [WIDTH:0]   plus_re;
  logic signed [WIDTH:0]   minus_re;
  logic signed [WIDTH:0]   plus_im;
  logic signed [WIDTH:0]   minus_im;

  // decide a cycle ahead where the next sample stands in its symbol
  // start_in comes one cycle before sample 0, so that pair and rotate leave
  // flops and only fan out to the multiplexers.
  assign next_position = start_in ? 5'd0 : position + 5'd1;
  assign next_busy = start_in | (busy & (position != 5'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 5'd0;
      busy <= 1'b0;
      pair <= 1'b0;
      start_out <= 1'b0;
    end else begin
      position <= next_position;
      busy <= next_busy;
      pair <= next_busy & next_position[LOG_DEPTH];
      start_out <= next_busy & (next_position == 5'(DEPTH));
    end
  end

  // multiply the second input of a pair by -j where the stage folds it in
  if (ROTATE) begin : g_rotate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rotate <= 1'b0;
      end else begin
        rotate <= next_position[LOG_DEPTH + 1];
      end
    end
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // add and subtract against the delayed first half
  assign held_re = delay_re[DEPTH - 1][WIDTH-1:0];
  assign held_im = delay_im[DEPTH - 1][WIDTH-1:0];

  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  assign plus_re = held_re + operand_re;
  assign minus_re = held_re - operand_re;
  assign plus_im = held_im + operand_im;
  assign minus_im = held_im - operand_im;

  // keep the first half, then the differences, in the delay line
  always_ff @(posedge clk) begin
    delay_re[0] <= pair ? minus_re : (WIDTH + 1)'(in_re);
    delay_im[0] <= pair ? (rotate ? plus_im : minus_im) : (WIDTH + 1)'(in_im);
    for (int k = 1; k < DEPTH; k++) begin
      delay_re[k] <= delay_re[k - 1];
      delay_im[k] <= delay_im[k - 1];
    end
  end

  // send the sums while pairing, the stored differences otherwise
  always_ff @(posedge clk) begin
    out_re <= pair ? plus_re : delay_re[DEPTH - 1];
    out_im <= pair ? (rotate ? minus_im : plus_im) : delay_im[DEPTH - 1];
  end

endmodule
