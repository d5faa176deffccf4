// ============================================================================
// im_rescale.sv  Booth gain multiply, rounding and saturation of I and Q
// ============================================================================

module im_rescale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        scale,
  input  logic [31:0] sample,
  input  logic [12:0] gain,
  output logic [31:0] result,
  output logic [1:0]  clamped
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // The partial products move only for a sample that is scaled. A sample
  // that is not must have a gain of 4096, and goes around the multiplier,
  // which then holds.
  logic stage_clk;
  logic product_clk;
  logic product_enable;

  assign product_enable = advance && scale;

  im_clock_gate stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  im_clock_gate product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  // ==========================================================================
  // Carry-save functions
  // ==========================================================================

  function automatic logic [28:0] sum3(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    sum3 = a ^ b ^ c;
  endfunction

  function automatic logic [28:0] carry3(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    carry3 = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Booth digits of the gain
  // ==========================================================================

  // The gain is unsigned, so a zero is appended above bit 12. This adds a
  // seventh digit (bits 13 to 11), which is never negative.
  logic [14:0] gain_bits;
  logic [6:0]  one;
  logic [6:0]  two;
  logic [6:0]  negative;

  assign gain_bits = {1'b0, gain, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 7; digit++) begin
      one[digit]      = gain_bits[2 * digit + 1] ^ gain_bits[2 * digit];
      two[digit]      = gain_bits[2 * digit + 2 -: 3] == 3'b100 || gain_bits[2 * digit + 2 -: 3] == 3'b011;
      negative[digit] = gain_bits[2 * digit + 2];
    end
  end

  // ==========================================================================
  // Bypass
  // ==========================================================================

  logic [31:0] sample_delayed;
  logic        scale_delayed;

  always_ff @(posedge stage_clk) begin
    sample_delayed <= sample;
    scale_delayed  <= scale;
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  for (genvar lane = 0; lane < 2; lane++) begin : lane_block
    logic [15:0] value;
    logic [16:0] term [7];
    logic [28:0] row  [7];

    // A bypassed sample reaches the tree as zero, which keeps the tree at rest
    // while the sample changes. The zero is applied to the value rather than to
    // the gain, because the Booth selects are the slower input of each term.
    assign value = scale ? sample[16 * lane +: 16] : 16'd0;

    // Rows carry an inverted sign bit and a constant one above it instead of
    // a sign extension (row 0 uses the equivalent ~s s s), and each negation
    // bit sits in a free slot of the next row. The constant ones in the low
    // slots add 2047 for rounding. Bit 0 of row 2 adds the last unit of 2048
    // for a value that is not negative, which makes ties round away from zero.
    always_comb begin
      for (int digit = 0; digit < 7; digit++) begin
        term[digit] = ({17{one[digit]}} & {value[15], value}) | ({17{two[digit]}} & {value, 1'b0});
        term[digit] = term[digit] ^ {17{negative[digit]}};
      end

      row[0] = {10'd0, ~term[0][16], term[0][16], term[0]};
      row[1] = {9'd0, 1'b1, ~term[1][16], term[1][15:0], 1'b0, negative[0]};
      row[2] = {7'd0, 1'b1, ~term[2][16], term[2][15:0], 1'b0, negative[1], 1'b1, ~value[15]};
      row[3] = {5'd0, 1'b1, ~term[3][16], term[3][15:0], 1'b0, negative[2], 4'hd};
      row[4] = {3'd0, 1'b1, ~term[4][16], term[4][15:0], 1'b0, negative[3], 6'h30};
      row[5] = {1'd0, 1'b1, ~term[5][16], term[5][15:0], 1'b0, negative[4], 8'hc0};
      row[6] = {~term[6][16], term[6][15:0], negative[5], ~negative[5], 10'h300};
    end

    // carry-save tree
    logic [28:0] level1 [5];
    logic [28:0] level2 [4];
    logic [28:0] level3 [3];
    logic [28:0] tree_sum;
    logic [28:0] tree_carry;

    always_comb begin
      level1[0] = sum3(row[0], row[1], row[2]);
      level1[1] = carry3(row[0], row[1], row[2]);
      level1[2] = sum3(row[3], row[4], row[5]);
      level1[3] = carry3(row[3], row[4], row[5]);
      level1[4] = row[6];

      level2[0] = sum3(level1[0], level1[1], level1[2]);
      level2[1] = carry3(level1[0], level1[1], level1[2]);
      level2[2] = level1[3];
      level2[3] = level1[4];

      level3[0] = sum3(level2[0], level2[1], level2[2]);
      level3[1] = carry3(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];

      tree_sum   = sum3(level3[0], level3[1], level3[2]);
      tree_carry = carry3(level3[0], level3[1], level3[2]);
    end

    // Bits 11 to 0 are resolved here and only their carry is kept
    // verilator lint_off UNUSEDSIGNAL
    logic [12:0] low_sum;
    logic [17:0] product;
    // verilator lint_on UNUSEDSIGNAL

    logic [16:0] partial_sum;
    logic [16:0] partial_carry;
    logic        partial_low;

    assign low_sum = 13'(tree_sum[11:0]) + 13'(tree_carry[11:0]);

    always_ff @(posedge product_clk) begin
      partial_sum   <= tree_sum[28:12];
      partial_carry <= tree_carry[28:12];
      partial_low   <= low_sum[12];
    end

    // final sum or bypass
    logic [15:0] bypass_value;
    logic [16:0] quotient;

    assign product      = {partial_sum, 1'b1} + {partial_carry, partial_low};
    assign bypass_value = sample_delayed[16 * lane +: 16];

    // The bypassed value enters sign-extended, so the saturation below leaves
    // it as it is.
    always_ff @(posedge stage_clk) begin
      if (scale_delayed) begin
        quotient <= product[17:1];
      end else begin
        quotient <= {bypass_value[15], bypass_value};
      end
    end

    // saturation
    assign clamped[lane] = quotient[16] != quotient[15];

    always_ff @(posedge stage_clk) begin
      if (!clamped[lane]) begin
        result[16 * lane +: 16] <= quotient[15:0];
      end else if (quotient[16]) begin
        result[16 * lane +: 16] <= 16'h8000;
      end else begin
        result[16 * lane +: 16] <= 16'h7fff;
      end
    end
  end

endmodule
