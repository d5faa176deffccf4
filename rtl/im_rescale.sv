// ============================================================================
// im_rescale.sv  Gain multiply, rounding and saturation of one value
// ============================================================================

module im_rescale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [15:0] sample,
  input  logic [12:0] gain,
  output logic [15:0] result,
  output logic        clamped
);

  logic stage_clk;

  im_clock_gate stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // ==========================================================================
  // Carry-save helpers
  // ==========================================================================

  function automatic logic [28:0] sum3(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    sum3 = a ^ b ^ c;
  endfunction

  function automatic logic [28:0] carry3(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    carry3 = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Multiply stage 1: partial products
  // ==========================================================================

  logic [15:0] selected [13];
  logic [28:0] row      [13];
  logic [28:0] level1   [9];
  logic [28:0] level2   [6];
  logic [28:0] level3   [4];
  logic [28:0] level4   [3];
  logic [28:0] partial_sum;
  logic [28:0] partial_carry;

  // Each row keeps 16 bits with its sign bit inverted instead of a sign
  // extension. The constant 2^28 + 2^15 that corrects this is folded into
  // rows 0 and 12.
  always_comb begin
    for (int position = 0; position < 13; position++) begin
      selected[position] = gain[position] ? sample : 16'd0;
    end

    row[0] = {12'd0, ~selected[0][15], selected[0][15], selected[0][14:0]};
    for (int position = 1; position < 12; position++) begin
      row[position] = 29'({~selected[position][15], selected[position][14:0]}) << position;
    end
    row[12] = {1'b1, ~selected[12][15], selected[12][14:0], 12'd0};
  end

  // carry-save tree
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level1[2 * group]     = sum3(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
      level1[2 * group + 1] = carry3(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    level1[8] = row[12];

    for (int group = 0; group < 3; group++) begin
      level2[2 * group]     = sum3(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = carry3(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level3[2 * group]     = sum3(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = carry3(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end

    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = carry3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge stage_clk) begin
    partial_sum   <= sum3(level4[0], level4[1], level4[2]);
    partial_carry <= carry3(level4[0], level4[1], level4[2]);
  end

  // ==========================================================================
  // Multiply stage 2: final sum
  // ==========================================================================

  logic [28:0] product;
  logic [17:0] product_high;
  logic        product_sticky;

  assign product = partial_sum + partial_carry;

  // Bits 10 to 0 matter only for a tie and are kept as one sticky bit
  always_ff @(posedge stage_clk) begin
    product_high   <= product[28:11];
    product_sticky <= |product[10:0];
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  logic        round_up;
  logic [17:0] rounded;

  // Ties round away from zero, so a negative product needs a nonzero bit below the half
  assign round_up = product_high[0] && (!product_high[17] || product_sticky);
  assign rounded  = {product_high[17], product_high[17:1]} + 18'(round_up);
  assign clamped  = rounded[17:15] != 3'b000 && rounded[17:15] != 3'b111;

  always_ff @(posedge stage_clk) begin
    if (!clamped) begin
      result <= rounded[15:0];
    end else if (rounded[17]) begin
      result <= 16'h8000;
    end else begin
      result <= 16'h7fff;
    end
  end

endmodule
