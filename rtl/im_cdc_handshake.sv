// ============================================================================
// im_cdc_handshake.sv  Settings and counts transfers between pclk and clk
// ============================================================================

module im_cdc_handshake (
  // register clock side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        commit_request,
  input  logic [5:0]  staged_k,
  input  logic [9:0]  staged_raise_margin,
  input  logic [9:0]  staged_target_margin,
  input  logic [9:0]  staged_ref_floor,
  output logic        commit_pending,
  output logic [31:0] counts_value,

  // main clock side
  input  logic        clk,
  input  logic        rst_n,
  output logic        config_valid,
  output logic [5:0]  config_k,
  output logic [9:0]  config_raise_margin,
  output logic [9:0]  config_target_margin,
  output logic [9:0]  config_ref_floor,
  input  logic        counts_send,
  input  logic [31:0] counts_word
);

  localparam logic [35:0] CONFIG_RESET = {6'd16, 10'd192, 10'd128, 10'd512};

  // ==========================================================================
  // Settings, pclk side
  // ==========================================================================

  logic        config_request;
  logic        config_ack;
  logic        config_ack_sync;
  logic        need_config;
  logic        need_config_sync;
  logic        user_pending;
  logic        reset_pending;
  logic        user_transfer;
  logic        config_idle;
  logic        config_reload;
  logic        config_start;
  logic        config_load;
  logic [35:0] config_holding;
  logic        config_holding_clk;

  im_sync u_config_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (config_ack),
    .data_out (config_ack_sync)
  );

  im_sync u_need_config_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (need_config),
    .data_out (need_config_sync)
  );

  // A request from clk after rst_n resends the holding registers unchanged.
  // Only a commit, written or automatic after presetn, reloads them.
  assign config_idle   = ~config_request & ~config_ack_sync;
  assign config_reload = user_pending | reset_pending;
  assign config_start  = config_idle & (config_reload | need_config_sync);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      config_request <= 1'b0;
      user_pending   <= 1'b0;
      reset_pending  <= 1'b1;
      user_transfer  <= 1'b0;
    end else begin
      config_request <= config_start | (config_request & ~config_ack_sync);
      user_pending   <= commit_request | (user_pending & ~config_start);
      reset_pending  <= reset_pending & ~config_start;
      user_transfer  <= config_start ? user_pending : user_transfer;
    end
  end

  assign commit_pending = user_pending | (config_request & user_transfer);

  // The holding registers have no reset and load only at the start of a
  // transfer that reloads them, with presetn released. While presetn is low
  // they keep the set in transfer, which clk captures whole or not at all;
  // presetn lasts until clk is idle again (specification 6.2), so the
  // automatic commit that follows loads them with both sides idle.
  assign config_load = presetn & config_start & config_reload;

  im_clock_gate u_config_holding_gate (
    .clk       (pclk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_holding_clk)
  );

  always_ff @(posedge config_holding_clk) begin
    config_holding <= {staged_k, staged_raise_margin, staged_target_margin, staged_ref_floor};
  end

  // ==========================================================================
  // Settings, clk side
  // ==========================================================================

  logic config_request_sync;
  logic config_capture;
  logic config_clk;

  im_sync u_config_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  assign config_capture = config_request_sync & ~config_ack;

  // The held set is stable from the pclk edge at which config_request rises
  // until clk captures it. The check copies the holding registers at the
  // first clk edge that sees the request, which comes before the next pclk
  // edge because pclk is slower than clk, and compares them at the capture.
  always_ff @(posedge clk) begin
`ifndef SYNTHESIS
    begin : holding_check
      static logic        seen = 1'b0;
      static logic [35:0] sent = '0;

      if (rst_n && config_capture)
        assert (scan_mode || config_holding == sent);
      if (!config_request)
        seen = 1'b0;
      else if (!seen) begin
        seen = 1'b1;
        sent = config_holding;
      end
    end
`endif
  end

  // ack follows the synchronised request one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack  <= 1'b0;
      need_config <= 1'b1;
    end else begin
      config_ack  <= config_request_sync;
      need_config <= need_config & ~config_capture;
    end
  end

  assign config_valid = ~need_config;

  im_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_capture),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      {config_k, config_raise_margin, config_target_margin, config_ref_floor} <= CONFIG_RESET;
    end else begin
      {config_k, config_raise_margin, config_target_margin, config_ref_floor} <= config_holding;
    end
  end

  // ==========================================================================
  // Counts, clk side
  // ==========================================================================

  logic        counts_request;
  logic        counts_ack;
  logic        counts_ack_sync;
  logic        counts_pending;
  logic        counts_start;
  logic [31:0] counts_holding;
  logic        counts_holding_clk;

  im_sync u_counts_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (counts_ack),
    .data_out (counts_ack_sync)
  );

  assign counts_start = counts_pending & ~counts_request & ~counts_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts_pending <= 1'b0;
      counts_request <= 1'b0;
    end else begin
      counts_pending <= counts_send | (counts_pending & ~counts_start);
      counts_request <= counts_start | (counts_request & ~counts_ack_sync);
    end
  end

  im_clock_gate u_counts_holding_gate (
    .clk       (clk),
    .enable    (counts_start),
    .scan_en   (scan_en),
    .gated_clk (counts_holding_clk)
  );

  always_ff @(posedge counts_holding_clk) begin
    counts_holding <= counts_word;
  end

  // ==========================================================================
  // Counts, pclk side
  // ==========================================================================

  logic counts_request_sync;
  logic counts_capture;
  logic counts_clk;

  im_sync u_counts_request_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (counts_request),
    .data_out (counts_request_sync)
  );

  assign counts_capture = counts_request_sync & ~counts_ack;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      counts_ack <= 1'b0;
    end else begin
      counts_ack <= counts_request_sync;
    end
  end

  im_clock_gate u_counts_gate (
    .clk       (pclk),
    .enable    (counts_capture),
    .scan_en   (scan_en),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk or negedge presetn) begin
    if (!presetn) begin
      counts_value <= 32'd0;
    end else begin
      counts_value <= counts_holding;
    end
  end

endmodule
