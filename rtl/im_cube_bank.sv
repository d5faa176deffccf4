// ============================================================================
// im_cube_bank.sv  One 128-bit cube bank of two SRAMs
// ============================================================================

module im_cube_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         request_men,
  input  logic         request_wen,
  input  logic         request_ren,
  input  logic [9:0]   request_addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         clk_inverted;
  logic         din_clk;
  logic         capture_clk;
  logic         men_falling;
  logic         wen_falling;
  logic         ren_falling;
  logic [9:0]   addr_falling;
  logic [127:0] din_falling;
  logic         sram_enable;
  logic         read_pending;
  logic [127:0] sram_dout;

  // ==========================================================================
  // Falling-edge SRAM inputs
  // ==========================================================================

  // Every SRAM input launches from a falling edge, which gives the macro
  // about half a cycle of hold margin without delay cells. The controls take
  // no reset of their own: they copy the request registers, which reset, on
  // every falling edge, and a reset released half a cycle before that edge
  // could not cross the die in time.
  always_ff @(negedge clk) begin
    men_falling <= request_men;
    wen_falling <= request_wen;
    ren_falling <= request_ren;
  end

  always_ff @(negedge clk) begin
    addr_falling <= request_addr;
  end

  // Write data loads only on a write request. Its gate runs on the inverted
  // clock, so these flip-flops also take the falling edge.
  assign clk_inverted = ~clk;

  im_clock_gate u_din_gate (
    .clk       (clk_inverted),
    .enable    (request_wen),
    .scan_en   (scan_en),
    .gated_clk (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din_falling <= write_data;
  end

  // Scan shift fills these registers at random, so the macros stay disabled
  assign sram_enable = men_falling & ~scan_mode;

  // ==========================================================================
  // Macros
  // ==========================================================================

  im_sram_1024x64 u_sram_lo (
    .clk           (clk),
    .memory_enable (sram_enable),
    .write_enable  (wen_falling),
    .read_enable   (ren_falling),
    .address       (addr_falling),
    .write_data    (din_falling[63:0]),
    .read_data     (sram_dout[63:0])
  );

  im_sram_1024x64 u_sram_hi (
    .clk           (clk),
    .memory_enable (sram_enable),
    .write_enable  (wen_falling),
    .read_enable   (ren_falling),
    .address       (addr_falling),
    .write_data    (din_falling[127:64]),
    .read_data     (sram_dout[127:64])
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request_men & request_ren;
    end
  end

  im_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_dout;
  end

endmodule
