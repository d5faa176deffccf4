// ============================================================================
// im_excise.sv  Stallable flag, gain and rescale pipeline
// ============================================================================

module im_excise (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [9:0]   in_floor,
  input  logic         in_raised,
  input  logic [9:0]   in_ref_floor,
  input  logic [9:0]   in_target_margin,
  input  logic         in_row_first,
  input  logic         in_segment_last,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   out_flag,
  output logic         count_close,
  output logic [6:0]   count_raised_rows,
  output logic [14:0]  count_flagged_samples
);

  localparam int STAGES = 7;

  // ==========================================================================
  // Antilog table
  // ==========================================================================

  function automatic logic [12:0] antilog_table(input logic [5:0] fraction);
    case (fraction)
      6'd0  : antilog_table = 13'd4096;
      6'd1  : antilog_table = 13'd4052;
      6'd2  : antilog_table = 13'd4008;
      6'd3  : antilog_table = 13'd3965;
      6'd4  : antilog_table = 13'd3922;
      6'd5  : antilog_table = 13'd3880;
      6'd6  : antilog_table = 13'd3838;
      6'd7  : antilog_table = 13'd3797;
      6'd8  : antilog_table = 13'd3756;
      6'd9  : antilog_table = 13'd3716;
      6'd10 : antilog_table = 13'd3676;
      6'd11 : antilog_table = 13'd3636;
      6'd12 : antilog_table = 13'd3597;
      6'd13 : antilog_table = 13'd3558;
      6'd14 : antilog_table = 13'd3520;
      6'd15 : antilog_table = 13'd3482;
      6'd16 : antilog_table = 13'd3444;
      6'd17 : antilog_table = 13'd3407;
      6'd18 : antilog_table = 13'd3371;
      6'd19 : antilog_table = 13'd3334;
      6'd20 : antilog_table = 13'd3298;
      6'd21 : antilog_table = 13'd3263;
      6'd22 : antilog_table = 13'd3228;
      6'd23 : antilog_table = 13'd3193;
      6'd24 : antilog_table = 13'd3158;
      6'd25 : antilog_table = 13'd3124;
      6'd26 : antilog_table = 13'd3091;
      6'd27 : antilog_table = 13'd3057;
      6'd28 : antilog_table = 13'd3025;
      6'd29 : antilog_table = 13'd2992;
      6'd30 : antilog_table = 13'd2960;
      6'd31 : antilog_table = 13'd2928;
      6'd32 : antilog_table = 13'd2896;
      6'd33 : antilog_table = 13'd2865;
      6'd34 : antilog_table = 13'd2834;
      6'd35 : antilog_table = 13'd2804;
      6'd36 : antilog_table = 13'd2774;
      6'd37 : antilog_table = 13'd2744;
      6'd38 : antilog_table = 13'd2714;
      6'd39 : antilog_table = 13'd2685;
      6'd40 : antilog_table = 13'd2656;
      6'd41 : antilog_table = 13'd2627;
      6'd42 : antilog_table = 13'd2599;
      6'd43 : antilog_table = 13'd2571;
      6'd44 : antilog_table = 13'd2543;
      6'd45 : antilog_table = 13'd2516;
      6'd46 : antilog_table = 13'd2489;
      6'd47 : antilog_table = 13'd2462;
      6'd48 : antilog_table = 13'd2435;
      6'd49 : antilog_table = 13'd2409;
      6'd50 : antilog_table = 13'd2383;
      6'd51 : antilog_table = 13'd2358;
      6'd52 : antilog_table = 13'd2332;
      6'd53 : antilog_table = 13'd2307;
      6'd54 : antilog_table = 13'd2282;
      6'd55 : antilog_table = 13'd2258;
      6'd56 : antilog_table = 13'd2233;
      6'd57 : antilog_table = 13'd2209;
      6'd58 : antilog_table = 13'd2186;
      6'd59 : antilog_table = 13'd2162;
      6'd60 : antilog_table = 13'd2139;
      6'd61 : antilog_table = 13'd2116;
      6'd62 : antilog_table = 13'd2093;
      6'd63 : antilog_table = 13'd2070;
    endcase
  endfunction

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic tail_clk;

  im_clock_gate stage1_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  im_clock_gate stage2_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  im_clock_gate stage3_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  im_clock_gate stage4_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  im_clock_gate tail_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  // The side path (log-magnitudes, floors, margins, flag limit, target and
  // gain) serves raised rows only. Each side stage has its own gate, enabled
  // by the raise tag of the cell that enters it, so that the last cell of a
  // raised row still gets through every side stage behind unraised cells.
  logic            stage1_raised;
  logic            stage2_raised;
  logic            stage3_raised;
  logic [4:1]      side_enable;
  logic [4:1]      side_clk;

  // stage registers read by the side check
  logic [STAGES:1] valid;
  logic [9:0]      log_mag              [4];
  logic [9:0]      stage1_floor;
  logic [9:0]      stage1_target_margin;
  logic [9:0]      stage1_ref_floor;
  logic [10:0]     stage2_flag_limit;
  logic [9:0]      stage2_ref_floor;
  logic [9:0]      target;
  logic [9:0]      stage3_target;
  logic [9:0]      stage3_log_mag       [4];
  logic [12:0]     gain                 [4];
  logic [12:0]     stage4_gain          [4];

  assign side_enable = {stage3_raised, stage2_raised, stage1_raised, in_raised} & {4{advance}};

  for (genvar stage = 1; stage <= 4; stage++) begin : side_block
    im_clock_gate side_gate (
      .clk       (clk),
      .enable    (side_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (side_clk[stage])
    );
  end

  // At each advance, a side stage that took a valid raised cell at the
  // advance before still holds the values that the cell brought. The values
  // are taken from each stage's inputs, apart from side_enable, so that a gate
  // on the wrong tag or stage shows. The check registers are left out of
  // synthesis, so that they cannot move the netlist.
  always_ff @(posedge clk) begin
    if (advance) begin
`ifndef SYNTHESIS
      begin : side_check
        static logic [4:1] due = '0;
        logic [29:0] stage1;
        logic [20:0] stage2;
        logic [49:0] stage3;
        logic [51:0] stage4;

        if (due[1]) begin
          assert (scan_mode || {stage1_floor, stage1_target_margin, stage1_ref_floor} == stage1);
        end
        if (due[2]) begin
          assert (scan_mode || {stage2_flag_limit, stage2_ref_floor} == stage2);
        end
        if (due[3]) begin
          assert (scan_mode || {stage3_target, stage3_log_mag[3], stage3_log_mag[2], stage3_log_mag[1], stage3_log_mag[0]} == stage3);
        end
        if (due[4]) begin
          assert (scan_mode || {stage4_gain[3], stage4_gain[2], stage4_gain[1], stage4_gain[0]} == stage4);
        end

        due    <= {valid[3] && stage3_raised, valid[2] && stage2_raised, valid[1] && stage1_raised, in_valid && in_raised};
        stage1 <= {in_floor, in_target_margin, in_ref_floor};
        stage2 <= {{1'b0, stage1_floor} + {1'b0, stage1_target_margin}, stage1_ref_floor};
        stage3 <= {target, log_mag[3], log_mag[2], log_mag[1], log_mag[0]};
        stage4 <= {gain[3], gain[2], gain[1], gain[0]};
      end
`endif
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================


  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign out_valid = valid[STAGES];

  // ==========================================================================
  // Stages 1 and 2: log-magnitude
  // ==========================================================================


  for (genvar channel = 0; channel < 4; channel++) begin : log_block
    im_log_magnitude log_unit (
      .clk           (clk),
      .scan_en       (scan_en),
      .stage1_enable (side_enable[1]),
      .stage2_enable (side_enable[2]),
      .sample        (in_data[32 * channel +: 32]),
      .log_mag       (log_mag[channel])
    );
  end

  logic [127:0] stage1_data;
  logic         stage1_row_first;
  logic         stage1_segment_last;

  always_ff @(posedge stage1_clk) begin
    stage1_data         <= in_data;
    stage1_raised       <= in_raised;
    stage1_row_first    <= in_row_first;
    stage1_segment_last <= in_segment_last;
  end

  always_ff @(posedge side_clk[1]) begin
    stage1_floor         <= in_floor;
    stage1_target_margin <= in_target_margin;
    stage1_ref_floor     <= in_ref_floor;
  end

  logic [127:0] stage2_data;
  logic         stage2_row_first;
  logic         stage2_segment_last;

  always_ff @(posedge stage2_clk) begin
    stage2_data         <= stage1_data;
    stage2_raised       <= stage1_raised;
    stage2_row_first    <= stage1_row_first;
    stage2_segment_last <= stage1_segment_last;
  end

  always_ff @(posedge side_clk[2]) begin
    stage2_flag_limit <= {1'b0, stage1_floor} + {1'b0, stage1_target_margin};
    stage2_ref_floor  <= stage1_ref_floor;
  end

  // ==========================================================================
  // Stage 3: flags and target
  // ==========================================================================

  logic [9:0] candidate      [5];
  logic [4:0] at_most        [5];
  logic [4:0] minimum_select;
  logic [3:0] flag;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      candidate[channel] = log_mag[channel];
    end
    candidate[4] = stage2_ref_floor;
  end

  // Pairwise compares in parallel, then a one-hot pick of the lowest index
  // holding the minimum, to avoid a chain of four compare-and-select steps.
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 5; column++) begin
        at_most[row][column] = 1'b1;
      end
    end
    for (int row = 0; row < 5; row++) begin
      for (int column = row + 1; column < 5; column++) begin
        at_most[row][column] = candidate[row] <= candidate[column];
        at_most[column][row] = !(candidate[row] <= candidate[column]);
      end
    end
  end

  always_comb begin
    target = 10'd0;
    for (int row = 0; row < 5; row++) begin
      minimum_select[row] = &at_most[row];
      if (minimum_select[row]) begin
        target = target | candidate[row];
      end
    end
  end

  // flag limit compare on 11 bits
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      flag[channel] = stage2_raised && {1'b0, log_mag[channel]} < stage2_flag_limit;
    end
  end

  logic [127:0] stage3_data;
  logic [3:0]   stage3_flag;
  logic         stage3_row_first;
  logic         stage3_segment_last;

  always_ff @(posedge stage3_clk) begin
    stage3_data         <= stage2_data;
    stage3_flag         <= flag;
    stage3_raised       <= stage2_raised;
    stage3_row_first    <= stage2_row_first;
    stage3_segment_last <= stage2_segment_last;
  end

  always_ff @(posedge side_clk[3]) begin
    stage3_target <= target;
    for (int channel = 0; channel < 4; channel++) begin
      stage3_log_mag[channel] <= log_mag[channel];
    end
  end

  // ==========================================================================
  // Stage 4: gain
  // ==========================================================================

  logic [9:0]  difference [4];

  // An unflagged channel gets a gain of 4096 (1.0), at which the multiplier
  // would return its sample unchanged. The rescale passes such a sample around
  // the multiplier instead.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      difference[channel] = stage3_log_mag[channel] - stage3_target;
      if (stage3_flag[channel]) begin
        gain[channel] = antilog_table(difference[channel][5:0]) >> difference[channel][9:6];
      end else begin
        gain[channel] = 13'd4096;
      end
    end
  end

  logic [127:0] stage4_data;

  always_ff @(posedge stage4_clk) begin
    stage4_data <= stage3_data;
  end

  always_ff @(posedge side_clk[4]) begin
    for (int channel = 0; channel < 4; channel++) begin
      stage4_gain[channel] <= gain[channel];
    end
  end

  // ==========================================================================
  // Stages 5 to 7: rescale
  // ==========================================================================

  logic [3:0] flag_delayed [4:STAGES];

  always_ff @(posedge tail_clk) begin
    flag_delayed[4] <= stage3_flag;
    for (int stage = 5; stage <= STAGES; stage++) begin
      flag_delayed[stage] <= flag_delayed[stage - 1];
    end
  end

  assign out_flag = flag_delayed[STAGES];

  // Unflagged samples go around the multiplier inside im_rescale to save
  // power. The multiplier would return them unchanged, and stage4_gain may
  // still hold an earlier row's gain when they pass.
  logic [7:0] clamped;

  for (genvar channel = 0; channel < 4; channel++) begin : rescale_block
    im_rescale rescale_unit (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (advance),
      .scale   (flag_delayed[4][channel]),
      .sample  (stage4_data[32 * channel +: 32]),
      .gain    (stage4_gain[channel]),
      .result  (out_data[32 * channel +: 32]),
      .clamped (clamped[2 * channel +: 2])
    );
  end

  // saturation never acts
  always_ff @(posedge clk) begin
    if (advance && valid[STAGES - 1]) begin
      assert (scan_mode || clamped == 8'd0);
    end
  end

  // stage 4 gain of every channel, for the checks only
  logic [12:0] checked_gain [4];

  always_ff @(posedge stage4_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      checked_gain[channel] <= gain[channel];
    end
  end

  // bypassed channels have a gain of 1.0
  always_ff @(posedge clk) begin
    if (advance && valid[4]) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (!flag_delayed[4][channel]) begin
          assert (scan_mode || checked_gain[channel] == 13'd4096);
        end
      end
    end
  end

  // ==========================================================================
  // Segment counts
  // ==========================================================================

  // Rows and flags are counted as a cell leaves stage 3, and the segment is
  // closed there on its last cell. A stall holds the cell in stage 3, where
  // it cannot be counted twice or in the wrong segment.
  logic        count_clk;
  logic        close_clk;
  logic        count_enable;
  logic        close_enable;
  logic [2:0]  flag_total;
  logic [6:0]  raised_rows_next;
  logic [14:0] flagged_samples_next;
  logic [6:0]  raised_rows;
  logic [14:0] flagged_samples;

  assign count_enable = advance && valid[3];
  assign close_enable = count_enable && stage3_segment_last;

  assign flag_total           = 3'(stage3_flag[0]) + 3'(stage3_flag[1]) + 3'(stage3_flag[2]) + 3'(stage3_flag[3]);
  assign raised_rows_next     = raised_rows + 7'(stage3_row_first && stage3_raised);
  assign flagged_samples_next = flagged_samples + 15'(flag_total);

  im_clock_gate count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      raised_rows     <= 7'd0;
      flagged_samples <= 15'd0;
    end else if (stage3_segment_last) begin
      raised_rows     <= 7'd0;
      flagged_samples <= 15'd0;
    end else begin
      raised_rows     <= raised_rows_next;
      flagged_samples <= flagged_samples_next;
    end
  end

  im_clock_gate close_gate (
    .clk       (clk),
    .enable    (close_enable),
    .scan_en   (scan_en),
    .gated_clk (close_clk)
  );

  always_ff @(posedge close_clk) begin
    count_raised_rows     <= raised_rows_next;
    count_flagged_samples <= flagged_samples_next;
  end

  // The pulse is on the free-running clock so that a stall cannot stretch it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_close <= 1'b0;
    end else begin
      count_close <= close_enable;
    end
  end

endmodule
