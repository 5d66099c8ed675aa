// Posterior word rotator

module prx_ldpc_rotate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   next_amount,
  input  logic [255:0] data,
  output logic [255:0] rotated
);

  // Byte p of the output takes byte p + amount. A group is the eight bytes
  // of one macro column, 4x to 4x + 3 and 16 + 4x to 16 + 4x + 3.
  logic [3:0]      near_select [0:3];
  logic [3:0]      far_select [0:3];
  logic [1:0]      row_swap [0:3];
  logic [3:0]      byte_select [0:3];
  logic [63:0]     near_group [0:3];
  logic [63:0]     far_group [0:3];

  // Decode each group's selects a cycle ahead
  // Every group has its own registers, so that no select spans the band.
  for (genvar x = 0; x < 4; x++) begin : g_control
    logic [2:0] near_column;
    logic [2:0] far_column;

    assign near_column = 3'(x) + {1'b0, next_amount[3:2]};
    assign far_column = near_column + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        near_select[x] <= 4'b0001 << x;
        far_select[x] <= 4'b0001 << ((x + 1) % 4);
        row_swap[x] <= {(x == 3) ? 1'b1 : 1'b0, 1'b0};
        byte_select[x] <= 4'b0001;
      end else begin
        near_select[x] <= 4'b0001 << near_column[1:0];
        far_select[x] <= 4'b0001 << far_column[1:0];
        row_swap[x] <= {next_amount[4] ^ far_column[2], next_amount[4] ^ near_column[2]};
        byte_select[x] <= 4'b0001 << next_amount[1:0];
      end
    end
  end

  // Bring the near and far column groups across the band
  // This is the only select whose inputs come from other columns, so every
  // bit crosses the band once.
  for (genvar x = 0; x < 4; x++) begin : g_cross
    for (genvar h = 0; h < 2; h++) begin : g_row
      for (genvar j = 0; j < 4; j++) begin : g_byte
        logic [7:0] near_byte;
        logic [7:0] far_byte;

        always_comb begin
          near_byte = 8'd0;
          far_byte = 8'd0;
          for (int s = 0; s < 4; s++) begin
            near_byte = near_byte | ({8{near_select[x][s]}} & data[8 * (16 * h + 4 * s + j) +: 8]);
            far_byte = far_byte | ({8{far_select[x][s]}} & data[8 * (16 * h + 4 * s + j) +: 8]);
          end
        end

        assign near_group[x][8 * (4 * h + j) +: 8] = near_byte;
        assign far_group[x][8 * (4 * h + j) +: 8] = far_byte;
      end
    end
  end

  // Pick each output byte from the two groups inside its column
  // Output byte j of a row takes byte (j + amount) mod 4 of the near group,
  // or of the far group past the group's end. The source row flips where
  // the column index wraps, and with amount[4].
  for (genvar x = 0; x < 4; x++) begin : g_local
    for (genvar h = 0; h < 2; h++) begin : g_row
      for (genvar j = 0; j < 4; j++) begin : g_byte
        logic [7:0] candidate [0:3];
        logic [7:0] chosen;

        for (genvar b = 0; b < 4; b++) begin : g_shift
          localparam int SUM = j + b;
          localparam int FAR = SUM / 4;
          localparam int SOURCE = SUM % 4;

          if (FAR == 0) begin : g_near
            assign candidate[b] = row_swap[x][0] ? near_group[x][8 * (4 * (1 - h) + SOURCE) +: 8] : near_group[x][8 * (4 * h + SOURCE) +: 8];
          end else begin : g_far
            assign candidate[b] = row_swap[x][1] ? far_group[x][8 * (4 * (1 - h) + SOURCE) +: 8] : far_group[x][8 * (4 * h + SOURCE) +: 8];
          end
        end

        always_comb begin
          chosen = 8'd0;
          for (int b = 0; b < 4; b++) begin
            chosen = chosen | ({8{byte_select[x][b]}} & candidate[b]);
          end
        end

        assign rotated[8 * (16 * h + 4 * x + j) +: 8] = chosen;
      end
    end
  end

endmodule
