// Posterior saturation

module prx_post_sat (
  input  logic [8:0] sum,
  output logic [7:0] posterior
);

  logic overflow;

  // Clamp a two's complement sum to -128..+127
  assign overflow = sum[8] ^ sum[7];
  assign posterior = overflow ? {sum[8], {7{~sum[8]}}} : sum[7:0];

endmodule
