// Paroquet-RX top

module paroquet_rx #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  logic                   core_rst_sync_n;
  logic                   fabric_rst_sync_n;
  logic                   core_rst_fabric_n;
  logic                   fabric_rst_core_n;

  logic                   write_buffer;
  logic                   buffer_available;
  logic                   sample_wr_en;
  logic                   sample_wr_buffer;
  logic [9:0]             sample_wr_beat;
  logic [63:0]            sample_wr_data;
  logic                   burst_stored;
  logic [10:0]            burst_length;
  logic [2:0]             burst_flags;
  logic                   beat_dropped;

  logic [3:0]             config_passes;
  logic [7:0]             config_llr_scale;
  logic                   burst_start;
  logic                   read_buffer;
  logic [10:0]            read_length;
  logic                   pass_start;
  logic                   first_pass;
  logic                   last_pass;
  logic                   lane_phase;
  logic [4:0]             round_slot;
  logic [4:0]             hops_ready;
  logic [7:0]             llr_scale;
  logic                   lanes_fed;
  logic                   hop_updated;
  logic                   pass_written;

  logic                   phase_lookup;
  logic [6:0]             phase_symbol;
  logic [15:0]            phase_start;
  logic [15:0]            phase_step;
  logic [3:0]             estimate_hop;
  logic [15:0]            estimate_theta;
  logic [15:0]            estimate_freq;
  logic                   update_en;
  logic [3:0]             update_hop;
  logic [15:0]            update_theta;
  logic [15:0]            update_freq;

  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       sample_valid;
  logic [LANES-1:0]       sample_first;
  logic [LANES-1:0][7:0]  sample_i;
  logic [LANES-1:0][7:0]  sample_q;
  logic [LANES-1:0][15:0] lane_phase_start;
  logic [LANES-1:0][15:0] lane_phase_step;
  logic [LANES-1:0]       bin_valid;
  logic [LANES-1:0][3:0]  bin_tone;
  logic [LANES-1:0][7:0]  bin_i;
  logic [LANES-1:0][7:0]  bin_q;
  logic [15:0]            lane_scan_out;

  logic [255:0]           post_rd_data;
  logic                   ldpc_rd_en;
  logic [7:0]             ldpc_rd_addr;
  logic                   ldpc_wr_en;
  logic [7:0]             ldpc_wr_addr;
  logic [255:0]           ldpc_wr_data;
  logic                   reest_rd_en;
  logic [7:0]             reest_rd_addr;
  logic                   demap_rd_en;
  logic [7:0]             demap_rd_addr;
  logic                   demap_wr_en;
  logic [7:0]             demap_wr_addr;
  logic [255:0]           demap_wr_data;
  logic                   output_rd_en;
  logic [7:0]             output_rd_addr;

  logic                   decode_start;
  logic                   decode_done;
  logic                   parity_fail;
  logic [7:0]             unsatisfied;

  logic                   output_free;
  logic                   result_start;
  logic [31:0]            status_word;
  logic                   result_done;

  logic                   core_busy;
  logic                   buffers_full;
  logic                   event_burst_done;
  logic                   event_parity_fail;
  logic                   event_framing_error;
  logic                   event_beat_dropped;

  // Synchronize the resets
  prx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  prx_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // Bring each reset into the other clock domain for the register crossings
  prx_reset_sync u_core_reset_fabric_sync (
    .clk       (fabric_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_fabric_n)
  );

  prx_reset_sync u_fabric_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_core_n)
  );

  // Registers
  prx_regs u_regs (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_sync_n),
    .core_rst_fabric_n   (core_rst_fabric_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .fabric_rst_core_n   (fabric_rst_core_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .config_passes       (config_passes),
    .config_llr_scale    (config_llr_scale),
    .core_busy           (core_busy),
    .buffers_full        (buffers_full),
    .event_burst_done    (event_burst_done),
    .event_parity_fail   (event_parity_fail),
    .event_framing_error (event_framing_error),
    .event_beat_dropped  (event_beat_dropped)
  );

  // Sample stream and buffers
  prx_input u_input (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .write_buffer     (write_buffer),
    .buffer_available (buffer_available),
    .sample_wr_en     (sample_wr_en),
    .sample_wr_buffer (sample_wr_buffer),
    .sample_wr_beat   (sample_wr_beat),
    .sample_wr_data   (sample_wr_data),
    .burst_stored     (burst_stored),
    .burst_length     (burst_length),
    .burst_flags      (burst_flags),
    .beat_dropped     (beat_dropped)
  );

  prx_sample_store #(
    .LANES (LANES)
  ) u_sample_store (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .sample_wr_en      (sample_wr_en),
    .sample_wr_buffer  (sample_wr_buffer),
    .sample_wr_beat    (sample_wr_beat),
    .sample_wr_data    (sample_wr_data),
    .read_buffer       (read_buffer),
    .read_length       (read_length),
    .pass_start        (pass_start),
    .hops_ready        (hops_ready),
    .lanes_fed         (lanes_fed),
    .phase_lookup      (phase_lookup),
    .phase_symbol      (phase_symbol),
    .phase_start       (phase_start),
    .phase_step        (phase_step),
    .lane_enable       (lane_enable),
    .lane_sample_valid (sample_valid),
    .lane_sample_first (sample_first),
    .lane_sample_i     (sample_i),
    .lane_sample_q     (sample_q),
    .lane_phase_start  (lane_phase_start),
    .lane_phase_step   (lane_phase_step)
  );

  prx_hop_table u_hop_table (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .burst_start    (burst_start),
    .phase_lookup   (phase_lookup),
    .phase_symbol   (phase_symbol),
    .phase_start    (phase_start),
    .phase_step     (phase_step),
    .estimate_hop   (estimate_hop),
    .estimate_theta (estimate_theta),
    .estimate_freq  (estimate_freq),
    .update_en      (update_en),
    .update_hop     (update_hop),
    .update_theta   (update_theta),
    .update_freq    (update_freq)
  );

  // Lanes, with top chains 2k and 2k+1 through lane k
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    prx_fft_lane u_lane (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_sync_n),
      .scan_en      (scan_en),
      .scan_in      (scan_in[2*k+1:2*k]),
      .scan_out     (lane_scan_out[2*k+1:2*k]),
      .lane_enable  (lane_enable[k]),
      .sample_valid (sample_valid[k]),
      .sample_first (sample_first[k]),
      .sample_i     (sample_i[k]),
      .sample_q     (sample_q[k]),
      .phase_start  (lane_phase_start[k]),
      .phase_step   (lane_phase_step[k]),
      .bin_valid    (bin_valid[k]),
      .bin_tone     (bin_tone[k]),
      .bin_i        (bin_i[k]),
      .bin_q        (bin_q[k])
    );
  end

  if (LANES < 8) begin : gen_unused_chains
    assign lane_scan_out[15:2*LANES] = '0;
  end

  // Tie off the chains that are stitched after placement
  assign scan_out = {16'd0, lane_scan_out};

  // Demapper, posterior array, decoder and re-estimator
  prx_demapper #(
    .LANES (LANES)
  ) u_demapper (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .first_pass    (first_pass),
    .lane_phase    (lane_phase),
    .round_slot    (round_slot),
    .llr_scale     (llr_scale),
    .bin_valid     (bin_valid),
    .bin_tone      (bin_tone),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .demap_rd_en   (demap_rd_en),
    .demap_rd_addr (demap_rd_addr),
    .post_rd_data  (post_rd_data),
    .demap_wr_en   (demap_wr_en),
    .demap_wr_addr (demap_wr_addr),
    .demap_wr_data (demap_wr_data),
    .pass_written  (pass_written)
  );

  prx_post_array u_post_array (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .ldpc_rd_en          (ldpc_rd_en),
    .ldpc_rd_addr        (ldpc_rd_addr),
    .reestimator_rd_en   (reest_rd_en),
    .reestimator_rd_addr (reest_rd_addr),
    .demapper_rd_en      (demap_rd_en),
    .demapper_rd_addr    (demap_rd_addr),
    .output_rd_en        (output_rd_en),
    .output_rd_addr      (output_rd_addr),
    .post_rd_data        (post_rd_data),
    .ldpc_wr_en          (ldpc_wr_en),
    .ldpc_wr_addr        (ldpc_wr_addr),
    .ldpc_wr_data        (ldpc_wr_data),
    .demapper_wr_en      (demap_wr_en),
    .demapper_wr_addr    (demap_wr_addr),
    .demapper_wr_data    (demap_wr_data)
  );

  prx_ldpc u_ldpc (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (decode_start),
    .last_pass    (last_pass),
    .busy         (),
    .done         (decode_done),
    .parity_fail  (parity_fail),
    .unsatisfied  (unsatisfied),
    .post_rd_en   (ldpc_rd_en),
    .post_rd_addr (ldpc_rd_addr),
    .post_rd_data (post_rd_data),
    .post_wr_en   (ldpc_wr_en),
    .post_wr_addr (ldpc_wr_addr),
    .post_wr_data (ldpc_wr_data)
  );

  prx_reestimator u_reestimator (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .first_pass     (first_pass),
    .round_slot     (round_slot),
    .reest_rd_en    (reest_rd_en),
    .reest_rd_addr  (reest_rd_addr),
    .post_rd_data   (post_rd_data),
    .estimate_hop   (estimate_hop),
    .estimate_theta (estimate_theta),
    .estimate_freq  (estimate_freq),
    .update_en      (update_en),
    .update_hop     (update_hop),
    .update_theta   (update_theta),
    .update_freq    (update_freq),
    .hop_updated    (hop_updated)
  );

  // Block stream
  prx_output u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .result_start  (result_start),
    .status_word   (status_word),
    .result_done   (result_done),
    .output_free   (output_free),
    .post_rd_en    (output_rd_en),
    .post_rd_addr  (output_rd_addr),
    .post_rd_data  (post_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Burst and pass control
  prx_control u_control (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .write_buffer        (write_buffer),
    .buffer_available    (buffer_available),
    .burst_stored        (burst_stored),
    .sample_wr_buffer    (sample_wr_buffer),
    .burst_length        (burst_length),
    .burst_flags         (burst_flags),
    .beat_dropped        (beat_dropped),
    .config_passes       (config_passes),
    .config_llr_scale    (config_llr_scale),
    .burst_start         (burst_start),
    .read_buffer         (read_buffer),
    .read_length         (read_length),
    .pass_start          (pass_start),
    .first_pass          (first_pass),
    .last_pass           (last_pass),
    .lane_phase          (lane_phase),
    .round_slot          (round_slot),
    .hops_ready          (hops_ready),
    .llr_scale           (llr_scale),
    .lanes_fed           (lanes_fed),
    .hop_updated         (hop_updated),
    .pass_written        (pass_written),
    .decode_start        (decode_start),
    .decode_done         (decode_done),
    .parity_fail         (parity_fail),
    .unsatisfied         (unsatisfied),
    .output_free         (output_free),
    .result_start        (result_start),
    .status_word         (status_word),
    .result_done         (result_done),
    .core_busy           (core_busy),
    .buffers_full        (buffers_full),
    .event_burst_done    (event_burst_done),
    .event_parity_fail   (event_parity_fail),
    .event_framing_error (event_framing_error),
    .event_beat_dropped  (event_beat_dropped)
  );

endmodule
