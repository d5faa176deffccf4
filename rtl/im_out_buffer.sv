// ============================================================================
// im_out_buffer.sv  Head skid, read credits and output buffer
// ============================================================================

module im_out_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // excision read credits
  input  logic         read_issue,
  output logic         read_credit,

  // cells from the excision bank select
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [9:0]   write_floor,
  input  logic         write_raised,
  input  logic [9:0]   write_ref_floor,
  input  logic [9:0]   write_target_margin,
  input  logic         write_row_first,
  input  logic         write_segment_last,

  // head of the skid into the excision pipeline
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [9:0]   head_floor,
  output logic         head_raised,
  output logic [9:0]   head_ref_floor,
  output logic [9:0]   head_target_margin,
  output logic         head_row_first,
  output logic         head_segment_last,
  output logic         advance,

  // last excision stage
  input  logic         excise_valid,
  input  logic [127:0] excise_data,
  input  logic [3:0]   excise_flag,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [3:0]   out_flag
);

  // ==========================================================================
  // Head skid
  // ==========================================================================

  // A cell holds its credit from the cycle after its issue to the cycle
  // after it leaves the skid. That is four cycles in the front that cannot
  // stop (bank request, SRAM output, capture, bank select) and one at the
  // skid head, whose pop returns the credit through a register. Five credits
  // are in use at full rate, and the sixth lets E issue in every cycle.
  localparam int SKID_DEPTH = 6;
  localparam int SKID_WIDTH = 161;

  logic [SKID_DEPTH-1:0][SKID_WIDTH-1:0] skid_entry;
  logic [SKID_WIDTH-1:0]                 skid_write_entry;
  logic [SKID_DEPTH-1:0]                 skid_valid;
  logic [SKID_DEPTH-1:0]                 skid_valid_above;
  logic [SKID_DEPTH-1:0]                 skid_valid_next;
  logic [SKID_DEPTH-1:0]                 skid_shift;
  logic [SKID_DEPTH-1:0]                 skid_write_here;
  logic [SKID_DEPTH-1:0]                 skid_clk;
  logic                                  skid_pop;

  assign skid_write_entry = {write_segment_last, write_row_first, write_target_margin, write_ref_floor, write_raised, write_floor, write_data};
  assign skid_pop         = advance & skid_valid[0];
  assign skid_valid_above = {1'b0, skid_valid[SKID_DEPTH-1:1]};

  // Entry 0 is the head, so im_excise sees a register. A pop moves every
  // entry down by one and a write fills the first free entry after the move.
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                  first_free;
    logic                  last_used;
    logic [SKID_WIDTH-1:0] entry;
    logic [SKID_WIDTH-1:0] entry_above;

    if (i == 0) begin : g_first
      assign first_free = ~skid_valid[0];
    end else begin : g_other
      assign first_free = ~skid_valid[i] & skid_valid[i-1];
    end
    assign last_used = skid_valid[i] & ~skid_valid_above[i];

    assign skid_shift[i]      = skid_pop & skid_valid_above[i];
    assign skid_write_here[i] = write_valid & (skid_pop ? last_used : first_free);
    assign skid_valid_next[i] = skid_write_here[i] | (skid_pop ? skid_valid_above[i] : skid_valid[i]);

    im_clock_gate u_gate (
      .clk       (clk),
      .enable    (skid_shift[i] | skid_write_here[i]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[i])
    );

    if (i == SKID_DEPTH - 1) begin : g_top
      assign entry_above = skid_write_entry;
    end else begin : g_below
      assign entry_above = skid_entry[i+1];
    end

    // An enabled entry with a valid entry above it is always shifting, so
    // the data select needs no pop term.
    always_ff @(posedge skid_clk[i]) begin
      if (skid_valid_above[i]) begin
        entry <= entry_above;
      end else begin
        entry <= skid_write_entry;
      end
    end

    assign skid_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  assign head_valid = skid_valid[0];
  assign {head_segment_last, head_row_first, head_target_margin, head_ref_floor, head_raised, head_floor, head_data} = skid_entry[0];

  // ==========================================================================
  // Read credits
  // ==========================================================================

  logic [2:0] credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'(SKID_DEPTH);
    end else begin
      credit <= credit - {2'b00, read_issue} + {2'b00, skid_pop};
    end
  end

  assign read_credit = credit != 3'd0;

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic         spare_valid;
  logic [127:0] spare_data;
  logic [3:0]   spare_flag;
  logic         push;
  logic         head_load;
  logic         spare_load;
  logic         out_valid_next;
  logic         spare_valid_next;
  logic         head_clk;
  logic         spare_clk;

  // out_ready only makes the last choice in each term below
  assign push             = advance & excise_valid;
  assign head_load        = out_ready ? (push | spare_valid) : (push & ~out_valid);
  assign spare_load       = out_ready ? 1'b0 : (push & out_valid);
  assign out_valid_next   = out_ready ? (push | spare_valid) : (push | out_valid);
  assign spare_valid_next = out_ready ? 1'b0 : (spare_load | spare_valid);

  // advance is the registered form of (count < 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      advance     <= 1'b1;
    end else begin
      out_valid   <= out_valid_next;
      spare_valid <= spare_valid_next;
      advance     <= ~spare_valid_next;
    end
  end

  im_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      out_data <= spare_data;
      out_flag <= spare_flag;
    end else begin
      out_data <= excise_data;
      out_flag <= excise_flag;
    end
  end

  im_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= excise_data;
    spare_flag <= excise_flag;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Skid and output buffer never overflow, in the functional mode
  always_ff @(posedge clk) begin
    assert (scan_mode || !(write_valid & skid_valid[SKID_DEPTH-1] & ~skid_pop));
    assert (scan_mode || !(push & spare_valid));
    assert (scan_mode || credit <= 3'(SKID_DEPTH));
  end

endmodule
