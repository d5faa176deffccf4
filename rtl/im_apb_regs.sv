// ============================================================================
// im_apb_regs.sv  APB3 register file on pclk
// ============================================================================

module im_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // staged settings and commit
  output logic [5:0]  staged_k,
  output logic [9:0]  staged_raise_margin,
  output logic [9:0]  staged_target_margin,
  output logic [9:0]  staged_ref_floor,
  output logic        commit_request,
  input  logic        commit_pending,

  // last completed segment
  input  logic [31:0] counts_value
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDR_K             = 8'h00;
  localparam logic [7:0] ADDR_RAISE_MARGIN  = 8'h04;
  localparam logic [7:0] ADDR_TARGET_MARGIN = 8'h08;
  localparam logic [7:0] ADDR_REF_FLOOR     = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT        = 8'h10;
  localparam logic [7:0] ADDR_COUNTS        = 8'h14;

  localparam logic [5:0] RESET_K             = 6'd16;
  localparam logic [9:0] RESET_RAISE_MARGIN  = 10'd192;
  localparam logic [9:0] RESET_TARGET_MARGIN = 10'd128;
  localparam logic [9:0] RESET_REF_FLOOR     = 10'd512;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic access;
  logic write;
  logic mapped;
  logic write_k;
  logic write_raise_margin;
  logic write_target_margin;
  logic write_ref_floor;
  logic access_error;

  // The synchronised reset doubles as pready, so an access waits while the
  // pclk logic is held in reset.
  assign apb_pready = presetn;

  assign access = apb_psel & apb_penable & apb_pready;
  assign write  = access & apb_pwrite;

  always_comb begin
    case (apb_paddr)
      ADDR_K,
      ADDR_RAISE_MARGIN,
      ADDR_TARGET_MARGIN,
      ADDR_REF_FLOOR,
      ADDR_COMMIT,
      ADDR_COUNTS: mapped = 1'b1;
      default:     mapped = 1'b0;
    endcase
  end

  assign access_error = ~mapped | (apb_pwrite & (apb_paddr == ADDR_COUNTS));

  assign write_k             = write & (apb_paddr == ADDR_K);
  assign write_raise_margin  = write & (apb_paddr == ADDR_RAISE_MARGIN);
  assign write_target_margin = write & (apb_paddr == ADDR_TARGET_MARGIN);
  assign write_ref_floor     = write & (apb_paddr == ADDR_REF_FLOOR);
  assign commit_request      = write & (apb_paddr == ADDR_COMMIT) & apb_pwdata[0];

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  logic k_clk;
  logic raise_margin_clk;
  logic target_margin_clk;
  logic ref_floor_clk;

  im_clock_gate u_k_gate (
    .clk       (pclk),
    .enable    (write_k),
    .scan_en   (scan_en),
    .gated_clk (k_clk)
  );

  always_ff @(posedge k_clk or negedge presetn) begin
    if (!presetn) begin
      staged_k <= RESET_K;
    end else begin
      staged_k <= apb_pwdata[5:0];
    end
  end

  im_clock_gate u_raise_margin_gate (
    .clk       (pclk),
    .enable    (write_raise_margin),
    .scan_en   (scan_en),
    .gated_clk (raise_margin_clk)
  );

  always_ff @(posedge raise_margin_clk or negedge presetn) begin
    if (!presetn) begin
      staged_raise_margin <= RESET_RAISE_MARGIN;
    end else begin
      staged_raise_margin <= apb_pwdata[9:0];
    end
  end

  im_clock_gate u_target_margin_gate (
    .clk       (pclk),
    .enable    (write_target_margin),
    .scan_en   (scan_en),
    .gated_clk (target_margin_clk)
  );

  always_ff @(posedge target_margin_clk or negedge presetn) begin
    if (!presetn) begin
      staged_target_margin <= RESET_TARGET_MARGIN;
    end else begin
      staged_target_margin <= apb_pwdata[9:0];
    end
  end

  im_clock_gate u_ref_floor_gate (
    .clk       (pclk),
    .enable    (write_ref_floor),
    .scan_en   (scan_en),
    .gated_clk (ref_floor_clk)
  );

  always_ff @(posedge ref_floor_clk or negedge presetn) begin
    if (!presetn) begin
      staged_ref_floor <= RESET_REF_FLOOR;
    end else begin
      staged_ref_floor <= apb_pwdata[9:0];
    end
  end

  // ==========================================================================
  // Read data and error
  // ==========================================================================

  logic [31:0] read_value;
  logic        response_clk;

  always_comb begin
    read_value = 32'd0;
    if (~apb_pwrite) begin
      case (apb_paddr)
        ADDR_K:             read_value = {26'd0, staged_k};
        ADDR_RAISE_MARGIN:  read_value = {22'd0, staged_raise_margin};
        ADDR_TARGET_MARGIN: read_value = {22'd0, staged_target_margin};
        ADDR_REF_FLOOR:     read_value = {22'd0, staged_ref_floor};
        ADDR_COMMIT:        read_value = {31'd0, commit_pending};
        ADDR_COUNTS:        read_value = counts_value;
        default:            read_value = 32'd0;
      endcase
    end
  end

  // The response registers load in every cycle of a transfer, from the
  // setup phase on, so prdata and pslverr leave from flip-flops and no
  // combinational path runs from the APB inputs to its outputs. They have no
  // reset, to be correct for an access that completes in the first cycle
  // after presetn, but they also load during reset so that they are never
  // unknown once it ends.
  im_clock_gate u_response_gate (
    .clk       (pclk),
    .enable    (apb_psel | ~presetn),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata  <= read_value;
    apb_pslverr <= access_error;
  end

endmodule
