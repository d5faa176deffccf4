// ============================================================================
// sg13g2_slgcp_1.sv  Two-state model of the scan clock gate cell
// ============================================================================

// read_liberty gives no model for this cell, because its Liberty function is a
// statetable. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
