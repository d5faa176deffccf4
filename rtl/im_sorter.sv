// ============================================================================
// im_sorter.sv  Insertion sorter for the row floor
// ============================================================================

module im_sorter #(
  parameter int SORT_ENTRIES = 64
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       insert_valid,
  input  logic       insert_first,
  input  logic [9:0] insert_value,
  input  logic       read_valid,
  input  logic [5:0] read_index,
  output logic       floor_valid,
  output logic [9:0] floor_value
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = SORT_ENTRIES / GROUP_SIZE;

  // ==========================================================================
  // Insertion copies
  // ==========================================================================

  // The new value, its valid and the row start are registered once per group
  // of eight entries so that no net fans out to every comparator. The keep
  // attribute stops synthesis from merging the copies back into one register.
  logic [9:0] value_copy  [GROUPS];
  logic       first_copy  [GROUPS];
  logic       insert_copy [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : copy_block
    logic [9:0] value_local;
    logic       first_local;
    logic       insert_local;

    (* keep *)
    always_ff @(posedge clk) begin
      value_local <= insert_value;
      first_local <= insert_first;
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        insert_local <= 1'b0;
      end else begin
        insert_local <= insert_valid;
      end
    end

    assign value_copy[group]  = value_local;
    assign first_copy[group]  = first_local;
    assign insert_copy[group] = insert_local;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [9:0] entry      [SORT_ENTRIES];
  logic [9:0] entry_next [SORT_ENTRIES];
  logic       greater    [SORT_ENTRIES];

  // compare
  always_comb begin
    for (int index = 0; index < SORT_ENTRIES; index++) begin
      greater[index] = entry[index] > value_copy[index / GROUP_SIZE];
    end
  end

  // Entries above the first one are set to 1023 at a row start instead of
  // being marked empty. A later value of 1023 then leaves them as they are,
  // which gives the same sorted contents.
  always_comb begin
    for (int index = 0; index < SORT_ENTRIES; index++) begin
      if (first_copy[index / GROUP_SIZE]) begin
        entry_next[index] = (index == 0) ? value_copy[0] : 10'h3ff;
      end else if (!greater[index]) begin
        entry_next[index] = entry[index];
      end else if (index == 0) begin
        entry_next[index] = value_copy[0];
      end else if (!greater[index - 1]) begin
        entry_next[index] = value_copy[index / GROUP_SIZE];
      end else begin
        entry_next[index] = entry[index - 1];
      end
    end
  end

  // storage
  for (genvar group = 0; group < GROUPS; group++) begin : entry_block
    logic       group_clk;
    logic [9:0] stored [GROUP_SIZE];

    im_clock_gate entry_gate (
      .clk       (clk),
      .enable    (insert_copy[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int offset = 0; offset < GROUP_SIZE; offset++) begin
        stored[offset] <= entry_next[group * GROUP_SIZE + offset];
      end
    end

    for (genvar offset = 0; offset < GROUP_SIZE; offset++) begin : view_block
      assign entry[group * GROUP_SIZE + offset] = stored[offset];
    end
  end

  // ==========================================================================
  // Floor read
  // ==========================================================================

  logic       read_copy;
  logic       read_aligned;
  logic       floor_clk;
  logic [9:0] selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_copy    <= 1'b0;
      read_aligned <= 1'b0;
      floor_valid  <= 1'b0;
    end else begin
      read_copy    <= read_valid;
      read_aligned <= read_copy;
      floor_valid  <= read_aligned;
    end
  end

  // An index past the last entry selects the last entry
  always_comb begin
    selected = 10'd0;
    for (int index = 0; index < SORT_ENTRIES; index++) begin
      if (index == SORT_ENTRIES - 1) begin
        if (read_index >= 6'(index)) begin
          selected = selected | entry[index];
        end
      end else if (read_index == 6'(index)) begin
        selected = selected | entry[index];
      end
    end
  end

  im_clock_gate floor_gate (
    .clk       (clk),
    .enable    (read_aligned),
    .scan_en   (scan_en),
    .gated_clk (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor_value <= selected;
  end

endmodule
