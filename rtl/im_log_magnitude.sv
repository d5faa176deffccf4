// ============================================================================
// im_log_magnitude.sv  Log-magnitude of one complex sample
// ============================================================================

module im_log_magnitude (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        stage1_enable,
  input  logic        stage2_enable,
  input  logic [31:0] sample,
  output logic [9:0]  log_mag
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // Each stage has its own gate, enabled by the caller for the sample that
  // enters that stage, so that a held stage never loses a sample that is
  // still on its way through the other.
  logic stage1_clk;
  logic stage2_clk;

  im_clock_gate stage1_gate (
    .clk       (clk),
    .enable    (stage1_enable),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  im_clock_gate stage2_gate (
    .clk       (clk),
    .enable    (stage2_enable),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // ==========================================================================
  // Log table
  // ==========================================================================

  function automatic logic [5:0] log_table(input logic [5:0] fraction);
    case (fraction)
      6'd0  : log_table = 6'd0;
      6'd1  : log_table = 6'd1;
      6'd2  : log_table = 6'd3;
      6'd3  : log_table = 6'd4;
      6'd4  : log_table = 6'd6;
      6'd5  : log_table = 6'd7;
      6'd6  : log_table = 6'd8;
      6'd7  : log_table = 6'd10;
      6'd8  : log_table = 6'd11;
      6'd9  : log_table = 6'd12;
      6'd10 : log_table = 6'd13;
      6'd11 : log_table = 6'd15;
      6'd12 : log_table = 6'd16;
      6'd13 : log_table = 6'd17;
      6'd14 : log_table = 6'd18;
      6'd15 : log_table = 6'd19;
      6'd16 : log_table = 6'd21;
      6'd17 : log_table = 6'd22;
      6'd18 : log_table = 6'd23;
      6'd19 : log_table = 6'd24;
      6'd20 : log_table = 6'd25;
      6'd21 : log_table = 6'd26;
      6'd22 : log_table = 6'd27;
      6'd23 : log_table = 6'd28;
      6'd24 : log_table = 6'd29;
      6'd25 : log_table = 6'd30;
      6'd26 : log_table = 6'd31;
      6'd27 : log_table = 6'd32;
      6'd28 : log_table = 6'd34;
      6'd29 : log_table = 6'd35;
      6'd30 : log_table = 6'd35;
      6'd31 : log_table = 6'd36;
      6'd32 : log_table = 6'd37;
      6'd33 : log_table = 6'd38;
      6'd34 : log_table = 6'd39;
      6'd35 : log_table = 6'd40;
      6'd36 : log_table = 6'd41;
      6'd37 : log_table = 6'd42;
      6'd38 : log_table = 6'd43;
      6'd39 : log_table = 6'd44;
      6'd40 : log_table = 6'd45;
      6'd41 : log_table = 6'd46;
      6'd42 : log_table = 6'd47;
      6'd43 : log_table = 6'd47;
      6'd44 : log_table = 6'd48;
      6'd45 : log_table = 6'd49;
      6'd46 : log_table = 6'd50;
      6'd47 : log_table = 6'd51;
      6'd48 : log_table = 6'd52;
      6'd49 : log_table = 6'd52;
      6'd50 : log_table = 6'd53;
      6'd51 : log_table = 6'd54;
      6'd52 : log_table = 6'd55;
      6'd53 : log_table = 6'd56;
      6'd54 : log_table = 6'd56;
      6'd55 : log_table = 6'd57;
      6'd56 : log_table = 6'd58;
      6'd57 : log_table = 6'd59;
      6'd58 : log_table = 6'd60;
      6'd59 : log_table = 6'd60;
      6'd60 : log_table = 6'd61;
      6'd61 : log_table = 6'd62;
      6'd62 : log_table = 6'd63;
      6'd63 : log_table = 6'd63;
    endcase
  endfunction

  // ==========================================================================
  // Stage 1: magnitude estimate
  // ==========================================================================

  logic [15:0] in_phase;
  logic [15:0] quadrature;
  logic [15:0] abs_in_phase;
  logic [15:0] abs_quadrature;
  logic [15:0] sum_in_phase_max;
  logic [15:0] sum_quadrature_max;

  logic        in_phase_larger;
  logic [15:0] magnitude_in_phase_max;
  logic [15:0] magnitude_quadrature_max;

  assign in_phase   = sample[31:16];
  assign quadrature = sample[15:0];

  // |-32768| is 32768, which still fits the 16-bit unsigned value
  assign abs_in_phase   = in_phase[15] ? 16'(-in_phase) : in_phase;
  assign abs_quadrature = quadrature[15] ? 16'(-quadrature) : quadrature;

  // Both orderings are summed before the compare is known to keep the
  // compare off the adder path. The sums stay below 45057 and fit 16 bits.
  assign sum_in_phase_max   = abs_in_phase + (abs_quadrature >> 2) + (abs_quadrature >> 3);
  assign sum_quadrature_max = abs_quadrature + (abs_in_phase >> 2) + (abs_in_phase >> 3);

  always_ff @(posedge stage1_clk) begin
    in_phase_larger          <= abs_in_phase >= abs_quadrature;
    magnitude_in_phase_max   <= sum_in_phase_max;
    magnitude_quadrature_max <= sum_quadrature_max;
  end

  // ==========================================================================
  // Stage 2: normalize and look up
  // ==========================================================================

  logic [15:0] magnitude;
  logic [3:0]  exponent;
  logic [5:0]  fraction;

  assign magnitude = in_phase_larger ? magnitude_in_phase_max : magnitude_quadrature_max;

  // leading one
  always_comb begin
    exponent = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (magnitude[position]) begin
        exponent = 4'(position);
      end
    end
  end

  // A zero magnitude needs no special case because exponent and fraction both come out 0
  assign fraction = 6'({magnitude, 6'd0} >> exponent);

  always_ff @(posedge stage2_clk) begin
    log_mag <= {exponent, log_table(fraction)};
  end

endmodule
