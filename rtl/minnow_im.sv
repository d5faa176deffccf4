// ============================================================================
// minnow_im.sv  Range-Doppler interference excision block
// ============================================================================

module minnow_im #(
  parameter int SORT_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [3:0]   out_flag,

  // register port
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // The chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic clk_reset_n;
  logic pclk_reset_n;

  im_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (clk_reset_n)
  );

  im_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (pclk_reset_n)
  );

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic         cell_available;
  logic         cell_pop;
  logic [127:0] write_data_west;
  logic [127:0] write_data_east;

  im_in_buffer u_in_buffer (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .cell_available (cell_available),
    .cell_pop       (cell_pop),
    .write_data_west (write_data_west),
    .write_data_east (write_data_east)
  );

  // ==========================================================================
  // Cube control and banks
  // ==========================================================================

  logic                 config_valid;
  logic [5:0]           config_k;
  logic [9:0]           config_raise_margin;
  logic [9:0]           config_target_margin;
  logic [9:0]           config_ref_floor;
  logic                 floor_valid;
  logic [9:0]           floor_value;
  logic                 floor_raised;
  logic [9:0]           floor_ref_floor;
  logic [9:0]           floor_target_margin;
  logic                 floor_pop;
  logic                 read_credit;
  logic                 read_issue;
  logic [3:0]           bank_men;
  logic [3:0]           bank_wen;
  logic [3:0]           bank_ren;
  logic [3:0][9:0]      bank_addr;
  logic [3:0][127:0]    bank_read_data;
  logic                 stats_valid;
  logic [127:0]         stats_data;
  logic [5:0]           stats_range;
  logic                 stats_row_last;
  logic                 stats_segment_first;
  logic                 skid_write_valid;
  logic [127:0]         skid_write_data;
  logic [9:0]           skid_write_floor;
  logic                 skid_write_raised;
  logic [9:0]           skid_write_ref_floor;
  logic [9:0]           skid_write_target_margin;
  logic                 skid_write_row_first;
  logic                 skid_write_segment_last;

  im_cube_ctrl #(
    .SORT_ENTRIES (SORT_ENTRIES)
  ) u_cube_ctrl (
    .clk                  (clk),
    .rst_n                (clk_reset_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .cell_available       (cell_available),
    .cell_pop             (cell_pop),
    .config_valid         (config_valid),
    .floor_valid          (floor_valid),
    .floor_value          (floor_value),
    .floor_raised         (floor_raised),
    .floor_ref_floor      (floor_ref_floor),
    .floor_target_margin  (floor_target_margin),
    .floor_pop            (floor_pop),
    .read_credit          (read_credit),
    .read_issue           (read_issue),
    .bank_men             (bank_men),
    .bank_wen             (bank_wen),
    .bank_ren             (bank_ren),
    .bank_addr            (bank_addr),
    .bank_read_data       (bank_read_data),
    .stats_valid          (stats_valid),
    .stats_data           (stats_data),
    .stats_range          (stats_range),
    .stats_row_last       (stats_row_last),
    .stats_segment_first  (stats_segment_first),
    .excise_valid         (skid_write_valid),
    .excise_data          (skid_write_data),
    .excise_floor         (skid_write_floor),
    .excise_raised        (skid_write_raised),
    .excise_ref_floor     (skid_write_ref_floor),
    .excise_target_margin (skid_write_target_margin),
    .excise_row_first     (skid_write_row_first),
    .excise_segment_last  (skid_write_segment_last)
  );

  // Channels 0 and 1 sit in the low SRAM of each bank, 2 and 3 in the high one
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [127:0] column_write_data;

    // Banks 0 and 1 stand in the west column, 2 and 3 in the east one
    assign column_write_data = b < 2 ? write_data_west : write_data_east;

    im_cube_bank u_bank (
      .clk          (clk),
      .rst_n        (clk_reset_n),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .request_men  (bank_men[b]),
      .request_wen  (bank_wen[b]),
      .request_ren  (bank_ren[b]),
      .request_addr (bank_addr[b]),
      .write_data   (column_write_data),
      .read_data    (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Row statistics
  // ==========================================================================

  im_row_stats #(
    .SORT_ENTRIES (SORT_ENTRIES)
  ) u_row_stats (
    .clk                  (clk),
    .rst_n                (clk_reset_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .cell_valid           (stats_valid),
    .cell_data            (stats_data),
    .cell_range           (stats_range),
    .cell_row_last        (stats_row_last),
    .cell_segment_first   (stats_segment_first),
    .config_k             (config_k),
    .config_raise_margin  (config_raise_margin),
    .config_target_margin (config_target_margin),
    .config_ref_floor     (config_ref_floor),
    .floor_valid          (floor_valid),
    .floor_value          (floor_value),
    .floor_raised         (floor_raised),
    .floor_ref_floor      (floor_ref_floor),
    .floor_target_margin  (floor_target_margin),
    .floor_pop            (floor_pop)
  );

  // ==========================================================================
  // Excision and output
  // ==========================================================================

  logic         advance;
  logic         head_valid;
  logic [127:0] head_data;
  logic [9:0]   head_floor;
  logic         head_raised;
  logic [9:0]   head_ref_floor;
  logic [9:0]   head_target_margin;
  logic         head_row_first;
  logic         head_segment_last;
  logic         excise_valid;
  logic [127:0] excise_data;
  logic [3:0]   excise_flag;
  logic         count_close;
  logic [6:0]   count_raised_rows;
  logic [14:0]  count_flagged_samples;

  im_out_buffer u_out_buffer (
    .clk                 (clk),
    .rst_n               (clk_reset_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .read_issue          (read_issue),
    .read_credit         (read_credit),
    .write_valid         (skid_write_valid),
    .write_data          (skid_write_data),
    .write_floor         (skid_write_floor),
    .write_raised        (skid_write_raised),
    .write_ref_floor     (skid_write_ref_floor),
    .write_target_margin (skid_write_target_margin),
    .write_row_first     (skid_write_row_first),
    .write_segment_last  (skid_write_segment_last),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_floor          (head_floor),
    .head_raised         (head_raised),
    .head_ref_floor      (head_ref_floor),
    .head_target_margin  (head_target_margin),
    .head_row_first      (head_row_first),
    .head_segment_last   (head_segment_last),
    .advance             (advance),
    .excise_valid        (excise_valid),
    .excise_data         (excise_data),
    .excise_flag         (excise_flag),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_flag            (out_flag)
  );

  im_excise u_excise (
    .clk                   (clk),
    .rst_n                 (clk_reset_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .advance               (advance),
    .in_valid              (head_valid),
    .in_data               (head_data),
    .in_floor              (head_floor),
    .in_raised             (head_raised),
    .in_ref_floor          (head_ref_floor),
    .in_target_margin      (head_target_margin),
    .in_row_first          (head_row_first),
    .in_segment_last       (head_segment_last),
    .out_valid             (excise_valid),
    .out_data              (excise_data),
    .out_flag              (excise_flag),
    .count_close           (count_close),
    .count_raised_rows     (count_raised_rows),
    .count_flagged_samples (count_flagged_samples)
  );

  // ==========================================================================
  // Segment counts
  // ==========================================================================

  logic [9:0]  segment_number;
  logic [31:0] counts_word;
  logic        count_clk;

  im_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_close),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      segment_number <= 10'd0;
    end else begin
      segment_number <= segment_number + 10'd1;
    end
  end

  always_ff @(posedge count_clk) begin
    counts_word <= {segment_number, count_raised_rows, count_flagged_samples};
  end

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  logic [5:0]  staged_k;
  logic [9:0]  staged_raise_margin;
  logic [9:0]  staged_target_margin;
  logic [9:0]  staged_ref_floor;
  logic        commit_request;
  logic        commit_pending;
  logic [31:0] counts_value;

  im_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .presetn              (pclk_reset_n),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .staged_k             (staged_k),
    .staged_raise_margin  (staged_raise_margin),
    .staged_target_margin (staged_target_margin),
    .staged_ref_floor     (staged_ref_floor),
    .commit_request       (commit_request),
    .commit_pending       (commit_pending),
    .counts_value         (counts_value)
  );

  im_cdc_handshake u_cdc_handshake (
    .pclk                 (pclk),
    .presetn              (pclk_reset_n),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .commit_request       (commit_request),
    .staged_k             (staged_k),
    .staged_raise_margin  (staged_raise_margin),
    .staged_target_margin (staged_target_margin),
    .staged_ref_floor     (staged_ref_floor),
    .commit_pending       (commit_pending),
    .counts_value         (counts_value),
    .clk                  (clk),
    .rst_n                (clk_reset_n),
    .config_valid         (config_valid),
    .config_k             (config_k),
    .config_raise_margin  (config_raise_margin),
    .config_target_margin (config_target_margin),
    .config_ref_floor     (config_ref_floor),
    .counts_send          (count_close),
    .counts_word          (counts_word)
  );

endmodule
