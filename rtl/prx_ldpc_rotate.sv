// Posterior word rotator

module prx_ldpc_rotate (
  input  logic [255:0] data,
  input  logic [4:0]   amount,
  output logic [255:0] rotated
);

  logic [255:0] stage [0:5];

  // Rotate right by 8 * amount bits, so byte p takes byte p + amount
  assign stage[0] = data;

  for (genvar b = 0; b < 5; b++) begin : g_stage
    localparam int BITS = 8 << b;
    assign stage[b + 1] = amount[b] ? {stage[b][BITS - 1:0], stage[b][255:BITS]} : stage[b];
  end

  assign rotated = stage[5];

endmodule
