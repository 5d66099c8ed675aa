// Posterior array

module prx_post_array (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ldpc_rd_en,
  input  logic [7:0]   ldpc_rd_addr,
  input  logic         reestimator_rd_en,
  input  logic [7:0]   reestimator_rd_addr,
  input  logic         demapper_rd_en,
  input  logic [7:0]   demapper_rd_addr,
  input  logic         output_rd_en,
  input  logic [7:0]   output_rd_addr,
  output logic [255:0] post_rd_data,

  input  logic         ldpc_wr_en,
  input  logic [7:0]   ldpc_wr_addr,
  input  logic [255:0] ldpc_wr_data,
  input  logic         demapper_wr_en,
  input  logic [7:0]   demapper_wr_addr,
  input  logic [255:0] demapper_wr_data
);

  logic [3:0]   read_requests;
  logic [1:0]   write_requests;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic         wr_en;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;

  // Merge the read requesters
  // They are scheduled never to overlap, so an AND-OR select is enough.
  assign read_requests = {output_rd_en, demapper_rd_en, reestimator_rd_en, ldpc_rd_en};
  assign rd_en = |read_requests;
  assign rd_addr = ({8{ldpc_rd_en}} & ldpc_rd_addr)
                 | ({8{reestimator_rd_en}} & reestimator_rd_addr)
                 | ({8{demapper_rd_en}} & demapper_rd_addr)
                 | ({8{output_rd_en}} & output_rd_addr);

  // Merge the write requesters
  assign write_requests = {demapper_wr_en, ldpc_wr_en};
  assign wr_en = |write_requests;
  assign wr_addr = ({8{ldpc_wr_en}} & ldpc_wr_addr)
                 | ({8{demapper_wr_en}} & demapper_wr_addr);
  assign wr_data = ({256{ldpc_wr_en}} & ldpc_wr_data)
                 | ({256{demapper_wr_en}} & demapper_wr_data);

  // Slice the word over eight macros
  prx_sram_tp256x32 u_sram_0 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[31:0]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[31:0])
  );

  prx_sram_tp256x32 u_sram_1 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[63:32]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:32])
  );

  prx_sram_tp256x32 u_sram_2 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[95:64]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[95:64])
  );

  prx_sram_tp256x32 u_sram_3 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[127:96]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[127:96])
  );

  prx_sram_tp256x32 u_sram_4 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[159:128]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[159:128])
  );

  prx_sram_tp256x32 u_sram_5 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[191:160]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[191:160])
  );

  prx_sram_tp256x32 u_sram_6 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[223:192]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[223:192])
  );

  prx_sram_tp256x32 u_sram_7 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (post_rd_data[255:224]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[255:224])
  );

  // Check the port schedule
  read_port_single : assert property (@(posedge clk) disable iff (!rst_n)
    (read_requests & (read_requests - 4'd1)) == 4'd0);
  write_port_single : assert property (@(posedge clk) disable iff (!rst_n)
    !(ldpc_wr_en && demapper_wr_en));

endmodule
