// ============================================================================
// im_cube_ctrl.sv  Cube stream scheduler and bank requests
// ============================================================================

module im_cube_ctrl #(
  parameter int SORT_ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // write stream source
  input  logic                  cell_available,
  output logic                  cell_pop,

  // start conditions
  input  logic                  config_valid,
  input  logic                  floor_valid,
  input  logic [9:0]            floor_value,
  input  logic                  floor_raised,
  input  logic [9:0]            floor_ref_floor,
  input  logic [9:0]            floor_target_margin,
  output logic                  floor_pop,
  input  logic                  read_credit,
  output logic                  read_issue,

  // bank requests and read capture
  output logic [3:0]            bank_men,
  output logic [3:0]            bank_wen,
  output logic [3:0]            bank_ren,
  output logic [3:0][9:0]       bank_addr,
  input  logic [3:0][127:0]     bank_read_data,

  // statistics stream
  output logic                  stats_valid,
  output logic [127:0]          stats_data,
  output logic [5:0]            stats_range,
  output logic                  stats_row_last,
  output logic                  stats_segment_first,

  // excision stream
  output logic                  excise_valid,
  output logic [127:0]          excise_data,
  output logic [9:0]            excise_floor,
  output logic                  excise_raised,
  output logic [9:0]            excise_ref_floor,
  output logic [9:0]            excise_target_margin,
  output logic                  excise_row_first,
  output logic                  excise_segment_last
);

  // Bank of a stream position, one-hot. The sum x + y is symmetric, so the
  // orientation does not matter.
  function automatic logic [3:0] position_bank(input logic [1:0] row, input logic [1:0] column);
    logic [1:0] sum;
    sum = row + column;
    return 4'b0001 << sum;
  endfunction

  // Word {x, y[5:2]} of grid (x, y), where swap places p at (p[5:0], p[11:6])
  function automatic logic [9:0] position_word(input logic [11:0] position, input logic swap);
    if (swap) begin
      return {position[5:0], position[11:8]};
    end
    return {position[11:6], position[5:2]};
  endfunction

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  logic [3:0] excise_slot;
  logic [3:0] stats_slot;
  logic [3:0] write_slot;

  // One-hot t mod 4, where E owns bank t, S bank t+1 and W bank t+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excise_slot <= 4'b0001;
    end else begin
      excise_slot <= {excise_slot[2:0], excise_slot[3]};
    end
  end

  assign stats_slot = {excise_slot[2:0], excise_slot[3]};
  assign write_slot = {excise_slot[0], excise_slot[3:1]};

  // ==========================================================================
  // Write stream
  // ==========================================================================

  logic [12:0] write_count;
  logic        write_window_open;
  logic        write_issue;
  logic        write_count_clk;

  assign write_issue = (|(position_bank(write_count[7:6], write_count[1:0]) & write_slot)) & cell_available & write_window_open;
  assign cell_pop    = write_issue;

  im_clock_gate u_write_count_gate (
    .clk       (clk),
    .enable    (write_issue),
    .scan_en   (scan_en),
    .gated_clk (write_count_clk)
  );

  // Bit 12 is the segment parity and selects the orientation
  always_ff @(posedge write_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 13'd0;
    end else begin
      write_count <= write_count + 13'd1;
    end
  end

  // ==========================================================================
  // Statistics stream
  // ==========================================================================

  logic [12:0] stats_count;
  logic        stats_row_start;
  logic        stats_start_allowed;
  logic        stats_issue;
  logic        stats_read;
  logic        stats_row_begin;
  logic        stats_count_clk;

  assign stats_row_start = stats_count[5:0] == 6'd0;
  assign stats_issue     = (|(position_bank(stats_count[7:6], stats_count[1:0]) & stats_slot)) & (~stats_row_start | stats_start_allowed);
  assign stats_row_begin = stats_issue & stats_row_start;

  // A 32-entry sorter drops odd range bins. S still takes its slot and
  // passes the cell's marks on, but leaves the SRAMs idle.
  assign stats_read = stats_issue & (SORT_ENTRIES == 64 || !stats_count[0]);

  im_clock_gate u_stats_count_gate (
    .clk       (clk),
    .enable    (stats_issue),
    .scan_en   (scan_en),
    .gated_clk (stats_count_clk)
  );

  always_ff @(posedge stats_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_count <= 13'd0;
    end else begin
      stats_count <= stats_count + 13'd1;
    end
  end

  // ==========================================================================
  // Excision stream
  // ==========================================================================

  logic [12:0] excise_count;
  logic        excise_row_start;
  logic        excise_issue;
  logic        excise_count_clk;

  assign excise_row_start = excise_count[5:0] == 6'd0;
  assign excise_issue     = (|(position_bank(excise_count[7:6], excise_count[1:0]) & excise_slot)) & read_credit & (~excise_row_start | floor_valid);
  assign floor_pop        = excise_issue & excise_row_start;
  assign read_issue       = excise_issue;

  im_clock_gate u_excise_count_gate (
    .clk       (clk),
    .enable    (excise_issue),
    .scan_en   (scan_en),
    .gated_clk (excise_count_clk)
  );

  always_ff @(posedge excise_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      excise_count <= 13'd0;
    end else begin
      excise_count <= excise_count + 13'd1;
    end
  end

  // ==========================================================================
  // Stream dependencies
  // ==========================================================================

  logic [12:0] write_lead;
  logic        window_open_next;
  logic [2:0]  rows_outstanding;
  logic [2:0]  rows_outstanding_next;
  logic        same_segment;
  logic        row_written;
  logic        row_completing;
  logic        stats_start_next;

  // W may run at most one segment ahead of E. The lead is at most 4096,
  // and both issues of this cycle are folded in so the flag is exact.
  assign write_lead = write_count - excise_count;

  always_comb begin
    case ({write_issue, excise_issue})
      2'b10:   window_open_next = ~write_lead[12] & (write_lead[11:0] != 12'hfff);
      2'b01:   window_open_next = 1'b1;
      default: window_open_next = ~write_lead[12];
    endcase
  end

  // Floors owed to E, bounded by the floor FIFO depth of four
  assign rows_outstanding_next = rows_outstanding + {2'b00, stats_row_begin} - {2'b00, floor_pop};

  // Row d needs input position 4032 + d of the same segment written
  assign same_segment   = write_count[12] == stats_count[12];
  assign row_written    = (&write_count[11:6]) & (write_count[5:0] > stats_count[11:6]);
  assign row_completing = (&write_count[11:6]) & (write_count[5:0] == stats_count[11:6]) & write_issue;

  // The flag is one cycle old when S uses it. S cannot start a row in the
  // cycle after its previous row ends, because its bank has moved by two.
  assign stats_start_next = config_valid & (rows_outstanding_next < 3'd4) & (~same_segment | row_written | row_completing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_window_open   <= 1'b1;
      rows_outstanding    <= 3'd0;
      stats_start_allowed <= 1'b0;
    end else begin
      write_window_open   <= window_open_next;
      rows_outstanding    <= rows_outstanding_next;
      stats_start_allowed <= stats_start_next;
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic [9:0] write_word;
  logic [9:0] stats_word;
  logic [9:0] excise_word;
  logic [3:0] men_next;
  logic [3:0] wen_next;
  logic [3:0] ren_next;
  logic [3:0] addr_clk;

  assign write_word  = position_word(write_count[11:0], write_count[12]);
  assign stats_word  = position_word(stats_count[11:0], ~stats_count[12]);
  assign excise_word = position_word(excise_count[11:0], ~excise_count[12]);

  assign wen_next = write_slot & {4{write_issue}};
  assign ren_next = (excise_slot & {4{excise_issue}}) | (stats_slot & {4{stats_read}});
  assign men_next = wen_next | ren_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 4'd0;
      bank_wen <= 4'd0;
      bank_ren <= 4'd0;
    end else begin
      bank_men <= men_next;
      bank_wen <= wen_next;
      bank_ren <= ren_next;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_addr
    im_clock_gate u_gate (
      .clk       (clk),
      .enable    (men_next[b]),
      .scan_en   (scan_en),
      .gated_clk (addr_clk[b])
    );

    logic [9:0] address;

    always_ff @(posedge addr_clk[b]) begin
      if (write_slot[b]) begin
        address <= write_word;
      end else if (stats_slot[b]) begin
        address <= stats_word;
      end else begin
        address <= excise_word;
      end
    end

    assign bank_addr[b] = address;
  end

  // ==========================================================================
  // Read pipelines
  // ==========================================================================

  logic [3:0]   stats_select;
  logic [3:0]   excise_select;
  logic [3:1]   stats_stage_valid;
  logic [5:0]   stats_stage_range [1:3];
  logic [3:1]   stats_stage_row_last;
  logic [3:1]   stats_stage_segment_first;
  logic [3:1]   excise_stage_valid;
  logic [3:1]   excise_stage_row_first;
  logic [3:1]   excise_stage_segment_last;
  logic [127:0] stats_selected;
  logic [127:0] excise_selected;
  logic         stats_data_clk;
  logic         excise_data_clk;

  // Stage 1 holds the bank request, stage 2 the SRAM output and stage 3 the
  // capture register. When a cell reaches stage 3, its bank is the slot plus
  // one for E and plus two for S. The selects run as their own slot rings to
  // keep the 256 data-mux loads off the slot counter of the issue logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_select  <= 4'b0100;
      excise_select <= 4'b0010;
    end else begin
      stats_select  <= {stats_select[2:0], stats_select[3]};
      excise_select <= {excise_select[2:0], excise_select[3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_stage_valid  <= 3'd0;
      excise_stage_valid <= 3'd0;
      stats_valid        <= 1'b0;
      excise_valid       <= 1'b0;
    end else begin
      stats_stage_valid  <= {stats_stage_valid[2:1], stats_issue};
      excise_stage_valid <= {excise_stage_valid[2:1], excise_issue};
      stats_valid        <= stats_stage_valid[3];
      excise_valid       <= excise_stage_valid[3];
    end
  end

  // Cell marks
  always_ff @(posedge clk) begin
    stats_stage_range[1]           <= stats_count[5:0];
    stats_stage_range[2]           <= stats_stage_range[1];
    stats_stage_range[3]           <= stats_stage_range[2];
    stats_stage_row_last           <= {stats_stage_row_last[2:1], &stats_count[5:0]};
    stats_stage_segment_first      <= {stats_stage_segment_first[2:1], stats_count[11:0] == 12'd0};
    stats_range                    <= stats_stage_range[3];
    stats_row_last                 <= stats_stage_row_last[3];
    stats_segment_first            <= stats_stage_segment_first[3];
    excise_stage_row_first         <= {excise_stage_row_first[2:1], excise_row_start};
    excise_stage_segment_last      <= {excise_stage_segment_last[2:1], &excise_count[11:0]};
    excise_row_first               <= excise_stage_row_first[3];
    excise_segment_last            <= excise_stage_segment_last[3];
  end

  // Bank select
  always_comb begin
    stats_selected  = '0;
    excise_selected = '0;
    for (int b = 0; b < 4; b++) begin
      stats_selected  = stats_selected  | ({128{stats_select[b]}}  & bank_read_data[b]);
      excise_selected = excise_selected | ({128{excise_select[b]}} & bank_read_data[b]);
    end
  end

  // No capture was made for an odd bin that S did not read
  im_clock_gate u_stats_data_gate (
    .clk       (clk),
    .enable    (stats_stage_valid[3] & (SORT_ENTRIES == 64 || !stats_stage_range[3][0])),
    .scan_en   (scan_en),
    .gated_clk (stats_data_clk)
  );

  always_ff @(posedge stats_data_clk) begin
    stats_data <= stats_selected;
  end

  im_clock_gate u_excise_data_gate (
    .clk       (clk),
    .enable    (excise_stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (excise_data_clk)
  );

  always_ff @(posedge excise_data_clk) begin
    excise_data <= excise_selected;
  end

  // ==========================================================================
  // Excision row tags
  // ==========================================================================

  logic [9:0] row_floor;
  logic       row_raised;
  logic [9:0] row_ref_floor;
  logic [9:0] row_target_margin;
  logic       row_tags_clk;
  logic       cell_tags_clk;

  // Taken from the floor FIFO at row start and held for the row
  im_clock_gate u_row_tags_gate (
    .clk       (clk),
    .enable    (floor_pop),
    .scan_en   (scan_en),
    .gated_clk (row_tags_clk)
  );

  always_ff @(posedge row_tags_clk) begin
    row_floor         <= floor_value;
    row_raised        <= floor_raised;
    row_ref_floor     <= floor_ref_floor;
    row_target_margin <= floor_target_margin;
  end

  // The last cells of the previous row are still in flight when the next row
  // starts, so a second copy moves over when the first cell of the new row
  // reaches the bank select.
  im_clock_gate u_cell_tags_gate (
    .clk       (clk),
    .enable    (excise_stage_valid[3] & excise_stage_row_first[3]),
    .scan_en   (scan_en),
    .gated_clk (cell_tags_clk)
  );

  always_ff @(posedge cell_tags_clk) begin
    excise_floor         <= row_floor;
    excise_raised        <= row_raised;
    excise_ref_floor     <= row_ref_floor;
    excise_target_margin <= row_target_margin;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    assert (scan_mode || rows_outstanding <= 3'd4);
    assert (scan_mode || write_lead <= 13'd4096);
  end

  // S's request of the previous cycle sits in the bank that E owns now. With
  // 32 sorter entries it must leave that bank idle on an odd range bin.
  always_ff @(posedge clk) begin
    assert (scan_mode || SORT_ENTRIES == 64 || !(stats_stage_range[1][0] && ((bank_men | bank_ren) & excise_slot) != 4'd0));
  end

endmodule
