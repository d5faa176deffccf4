// ============================================================================
// im_row_stats.sv  Row floor, raise decision and floor FIFO
// ============================================================================

module im_row_stats #(
  parameter int SORT_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         cell_valid,
  input  logic [127:0] cell_data,
  input  logic [5:0]   cell_range,
  input  logic         cell_row_last,
  input  logic         cell_segment_first,
  input  logic [5:0]   config_k,
  input  logic [9:0]   config_raise_margin,
  input  logic [9:0]   config_target_margin,
  input  logic [9:0]   config_ref_floor,
  output logic         floor_valid,
  output logic [9:0]   floor_value,
  output logic         floor_raised,
  output logic [9:0]   floor_ref_floor,
  output logic [9:0]   floor_target_margin,
  input  logic         floor_pop
);

  // ==========================================================================
  // Cell tags
  // ==========================================================================

  logic cell_insert;
  logic cell_read;
  logic cell_first_of_segment;

  logic insert_delayed    [2];
  logic row_start_delayed [2];
  logic read_delayed      [2];
  logic segment_delayed   [4];

  // Only even range bins enter a 32-entry sorter
  assign cell_insert           = cell_valid && (SORT_ENTRIES == 64 || !cell_range[0]);
  assign cell_read             = cell_valid && cell_row_last;
  assign cell_first_of_segment = cell_valid && cell_segment_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_delayed[0]  <= 1'b0;
      insert_delayed[1]  <= 1'b0;
      read_delayed[0]    <= 1'b0;
      read_delayed[1]    <= 1'b0;
      segment_delayed[0] <= 1'b0;
      segment_delayed[1] <= 1'b0;
      segment_delayed[2] <= 1'b0;
      segment_delayed[3] <= 1'b0;
    end else begin
      insert_delayed[0]  <= cell_insert;
      insert_delayed[1]  <= insert_delayed[0];
      read_delayed[0]    <= cell_read;
      read_delayed[1]    <= read_delayed[0];
      segment_delayed[0] <= cell_first_of_segment;
      segment_delayed[1] <= segment_delayed[0];
      segment_delayed[2] <= segment_delayed[1];
      segment_delayed[3] <= segment_delayed[2];
    end
  end

  always_ff @(posedge clk) begin
    row_start_delayed[0] <= cell_range == 6'd0;
    row_start_delayed[1] <= row_start_delayed[0];
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // The set is taken with the segment's first cell and moved to the active
  // copy four cycles later. The last row of the previous segment has pushed
  // its floor by then and keeps its own set.
  logic        arrival_clk;
  logic [5:0]  arrival_k;
  logic [9:0]  arrival_raise_margin;
  logic [9:0]  arrival_target_margin;
  logic [9:0]  arrival_ref_floor;

  logic        active_clk;
  logic [5:0]  active_k;
  logic [10:0] active_threshold;
  logic [9:0]  active_target_margin;
  logic [9:0]  active_ref_floor;

  im_clock_gate arrival_gate (
    .clk       (clk),
    .enable    (cell_first_of_segment),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_k             <= config_k;
    arrival_raise_margin  <= config_raise_margin;
    arrival_target_margin <= config_target_margin;
    arrival_ref_floor     <= config_ref_floor;
  end

  im_clock_gate active_gate (
    .clk       (clk),
    .enable    (segment_delayed[3]),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_k             <= arrival_k;
    active_threshold     <= {1'b0, arrival_ref_floor} + {1'b0, arrival_raise_margin};
    active_target_margin <= arrival_target_margin;
    active_ref_floor     <= arrival_ref_floor;
  end

  // ==========================================================================
  // Log-magnitude and channel mean
  // ==========================================================================

  logic [9:0]  log_mag [4];
  logic [11:0] log_sum;
  logic [9:0]  mean;

  // Each stage runs only for a cell that the sorter takes. The cube control
  // does not read or capture the others, so their data are stale.
  for (genvar channel = 0; channel < 4; channel++) begin : log_block
    im_log_magnitude log_unit (
      .clk           (clk),
      .scan_en       (scan_en),
      .stage1_enable (cell_insert),
      .stage2_enable (insert_delayed[0]),
      .sample        (cell_data[32 * channel +: 32]),
      .log_mag       (log_mag[channel])
    );
  end

  assign log_sum = 12'(log_mag[0]) + 12'(log_mag[1]) + 12'(log_mag[2]) + 12'(log_mag[3]);
  assign mean    = 10'(log_sum >> 2);

  // ==========================================================================
  // Sorter
  // ==========================================================================

  logic       sorted_valid;
  logic [9:0] sorted_floor;

  im_sorter #(
    .SORT_ENTRIES (SORT_ENTRIES)
  ) sorter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (insert_delayed[1]),
    .insert_first (row_start_delayed[1]),
    .insert_value (mean),
    .read_valid   (read_delayed[1]),
    .read_index   (active_k),
    .floor_valid  (sorted_valid),
    .floor_value  (sorted_floor)
  );

  // ==========================================================================
  // Floor FIFO
  // ==========================================================================

  localparam int DEPTH = 4;

  logic       raised;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;

  logic [9:0] stored_floor         [DEPTH];
  logic       stored_raised        [DEPTH];
  logic [9:0] stored_ref_floor     [DEPTH];
  logic [9:0] stored_target_margin [DEPTH];

  // raise decision on 11 bits
  assign raised = {1'b0, sorted_floor} > active_threshold;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (sorted_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (floor_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(sorted_valid) - 3'(floor_pop);
    end
  end

  // entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : fifo_block
    logic       slot_clk;
    logic [9:0] slot_floor;
    logic       slot_raised;
    logic [9:0] slot_ref_floor;
    logic [9:0] slot_target_margin;

    im_clock_gate slot_gate (
      .clk       (clk),
      .enable    (sorted_valid && write_pointer == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_floor         <= sorted_floor;
      slot_raised        <= raised;
      slot_ref_floor     <= active_ref_floor;
      slot_target_margin <= active_target_margin;
    end

    assign stored_floor[slot]         = slot_floor;
    assign stored_raised[slot]        = slot_raised;
    assign stored_ref_floor[slot]     = slot_ref_floor;
    assign stored_target_margin[slot] = slot_target_margin;
  end

  // head
  assign floor_valid         = count != 3'd0;
  assign floor_value         = stored_floor[read_pointer];
  assign floor_raised        = stored_raised[read_pointer];
  assign floor_ref_floor     = stored_ref_floor[read_pointer];
  assign floor_target_margin = stored_target_margin[read_pointer];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // overflow and underflow, in the functional mode
  always_ff @(posedge clk) begin
    if (sorted_valid && !floor_pop) begin
      assert (scan_mode || count != 3'(DEPTH));
    end
    if (floor_pop) begin
      assert (scan_mode || count != 3'd0);
    end
  end

endmodule
