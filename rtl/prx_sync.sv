// Synchronizer

module prx_sync #(
  parameter int Stages = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [Stages-1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[Stages-2:0], d};
    end
  end

  assign q = stages[Stages-1];

endmodule
