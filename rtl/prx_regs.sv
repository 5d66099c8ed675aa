// Register slave and crossings

module prx_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_fabric_n,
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

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_core_n,
  input  logic        core_busy,
  input  logic        buffers_full,
  input  logic        event_burst_done,
  input  logic        event_parity_fail,
  input  logic        event_framing_error,
  input  logic        event_beat_dropped,
  output logic [3:0]  config_passes,
  output logic [7:0]  config_llr_scale
);

  localparam logic [31:0] IdValue = 32'h5052_0001;
  localparam int StatusBits = 78;

  // Status word of a core in reset
  localparam logic [StatusBits-1:0] StatusReset = {1'b0, 1'b0, 8'h40, 4'd6, 64'd0};

  // Own cycles after a reset before a side trusts the other side's
  // handshake signal. They cover the other side's reaction to the reset
  // and its return through the synchronizer.
  localparam logic [2:0] FabricSettle = 3'd6;
  localparam logic [4:0] CoreSettle = 5'd20;

  // Handshake signals that cross
  logic status_req;
  logic status_ack;
  logic config_req;
  logic config_ack;

  assign ahb_hresp = 1'b0;

  // ---------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------

  logic [2:0]  fabric_settle_count;
  logic        fabric_settled;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_settle_count <= 3'd0;
    end else if (!fabric_settled) begin
      fabric_settle_count <= fabric_settle_count + 3'd1;
    end
  end

  assign fabric_settled = fabric_settle_count == FabricSettle;

  // Capture the address phase
  // These registers have no reset so that a transfer that starts while the
  // slave is still in reset is held and completed, never lost.
  logic        data_phase;
  logic        data_write;
  logic [11:0] data_address;
  logic [1:0]  data_size;

  always_ff @(posedge fabric_clk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_address <= ahb_haddr;
      data_size <= ahb_hsize[1:0];
    end
  end

  // Configuration register
  logic [3:0]  passes;
  logic [7:0]  llr_scale;
  logic [3:0]  passes_next;
  logic [7:0]  llr_scale_next;
  logic [1:0]  byte_write;
  logic        config_write;

  assign config_write = data_phase & data_write & ahb_hreadyout & (data_address[11:2] == 10'd0);

  // Enable bytes 0 and 1 by size and address
  always_comb begin
    byte_write[0] = (data_size[1] | (data_size[0] & ~data_address[1]) | (data_address[1:0] == 2'd0));
    byte_write[1] = (data_size[1] | (data_size[0] & ~data_address[1]) | (data_address[1:0] == 2'd1));
  end

  always_comb begin
    passes_next = passes;
    llr_scale_next = llr_scale;
    if (config_write && byte_write[0]) begin
      passes_next = ahb_hwdata[3:0];
      if (ahb_hwdata[3:0] == 4'd0) begin
        passes_next = 4'd1;
      end
      if (ahb_hwdata[3:0] > 4'd8) begin
        passes_next = 4'd8;
      end
    end
    if (config_write && byte_write[1]) begin
      llr_scale_next = ahb_hwdata[15:8];
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      passes <= 4'd6;
      llr_scale <= 8'h40;
    end else begin
      passes <= passes_next;
      llr_scale <= llr_scale_next;
    end
  end

  // Status copy from the core
  logic                  status_req_seen;
  logic                  core_up;
  logic                  status_armed;
  logic                  status_take;
  logic                  status_valid;
  logic [StatusBits-1:0] status_hold;
  logic [StatusBits-1:0] status_copy;

  // Take the request through three flops and the core reset through two.
  // A core reset forces the request low, which looks like a toggle, and may
  // catch the holding register half reloaded. The reset's own path is one
  // flop shorter, so it always closes the copy before that toggle arrives.
  prx_sync #(.Stages(3)) u_status_req_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  prx_sync u_core_up_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_rst_fabric_n),
    .q     (core_up)
  );

  // Arm on the first settled sample of a running core, then copy on every toggle
  assign status_take = fabric_settled & core_up & status_armed & (status_req_seen != status_ack);

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_ack <= 1'b0;
      status_armed <= 1'b0;
      status_valid <= 1'b0;
    end else if (fabric_settled) begin
      status_ack <= status_req_seen;
      status_armed <= core_up;
      if (status_take || !core_up) begin
        status_valid <= 1'b1;
      end
    end
  end

  // Show the reset values while the core is in reset
  always_ff @(posedge fabric_clk) begin
    if (fabric_settled && !core_up) begin
      status_copy <= StatusReset;
    end else if (status_take) begin
      status_copy <= status_hold;
    end
  end

  // Hold the slave off until the first status copy or the core's reset values
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b0;
    end else begin
      ahb_hreadyout <= status_valid;
    end
  end

  // Read data
  // A read that starts with the slave ready is served from the address
  // pins so that it has no wait state; a read held by a reset is served
  // from the captured address when hreadyout rises.
  logic        read_now;
  logic        read_held;
  logic [11:2] read_address;
  logic [31:0] read_value;

  assign read_now = ahb_hready & ahb_hsel & ahb_htrans[1] & ~ahb_hwrite & status_valid;
  assign read_held = data_phase & ~data_write & ~ahb_hreadyout & status_valid;
  assign read_address = read_held ? data_address[11:2] : ahb_haddr[11:2];

  always_comb begin
    case ({read_address, 2'd0})
      12'h000: read_value = {16'd0, llr_scale_next, 4'd0, passes_next};
      12'h004: read_value = {8'd0, status_copy[75:68], 4'd0, status_copy[67:64], 6'd0, status_copy[76], status_copy[77]};
      12'h008: read_value = {16'd0, status_copy[63:48]};
      12'h00c: read_value = {16'd0, status_copy[47:32]};
      12'h010: read_value = {16'd0, status_copy[31:16]};
      12'h014: read_value = {16'd0, status_copy[15:0]};
      12'h018: read_value = IdValue;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (read_now || read_held) begin
      ahb_hrdata <= read_value;
    end
  end

  // Configuration to the core
  logic        config_ack_seen;
  logic [11:0] config_hold;

  prx_sync u_config_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (config_ack),
    .q     (config_ack_seen)
  );

  // Reload the holding register only when the core has taken the last word
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      config_req <= 1'b0;
    end else if (fabric_settled && config_ack_seen == config_req) begin
      config_req <= ~config_req;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_settled && config_ack_seen == config_req) begin
      config_hold <= {llr_scale, passes};
    end
  end

  // ---------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------

  logic [4:0] core_settle_count;
  logic       core_settled;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle_count <= 5'd0;
    end else if (!core_settled) begin
      core_settle_count <= core_settle_count + 5'd1;
    end
  end

  assign core_settled = core_settle_count == CoreSettle;

  // Configuration copy
  // The request takes one flop more than the fabric reset, as for the status.
  logic config_req_seen;
  logic fabric_up;
  logic config_armed;
  logic config_take;

  prx_sync #(.Stages(3)) u_config_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_req),
    .q     (config_req_seen)
  );

  prx_sync u_fabric_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fabric_rst_core_n),
    .q     (fabric_up)
  );

  assign config_take = core_settled & fabric_up & config_armed & (config_req_seen != config_ack);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      config_armed <= 1'b0;
      config_passes <= 4'd6;
      config_llr_scale <= 8'h40;
    end else if (core_settled) begin
      config_ack <= config_req_seen;
      config_armed <= fabric_up;
      if (config_take) begin
        config_passes <= config_hold[3:0];
        config_llr_scale <= config_hold[11:4];
      end
    end
  end

  // Passes in use stay within 1 to 8
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (config_passes >= 4'd1 && config_passes <= 4'd8);
    end
  end

  // Status counters
  logic [15:0] bursts;
  logic [15:0] parity_fails;
  logic [15:0] framing_errors;
  logic [15:0] dropped_beats;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bursts <= 16'd0;
      parity_fails <= 16'd0;
      framing_errors <= 16'd0;
      dropped_beats <= 16'd0;
    end else begin
      bursts <= bursts + {15'd0, event_burst_done};
      parity_fails <= parity_fails + {15'd0, event_parity_fail};
      framing_errors <= framing_errors + {15'd0, event_framing_error};
      dropped_beats <= dropped_beats + {15'd0, event_beat_dropped};
    end
  end

  // Status to the fabric
  logic status_ack_seen;

  prx_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (core_settled && status_ack_seen == status_req) begin
      status_req <= ~status_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_settled && status_ack_seen == status_req) begin
      status_hold <= {core_busy, buffers_full, config_llr_scale, config_passes, bursts, parity_fails, framing_errors, dropped_beats};
    end
  end

endmodule
