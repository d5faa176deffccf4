// ============================================================================
// im_in_buffer.sv  Four-entry input FIFO ahead of the cube
// ============================================================================

module im_in_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         cell_available,
  input  logic         cell_pop,
  output logic [127:0] write_data_west,
  output logic [127:0] write_data_east
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][127:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic [2:0]       count_hold;
  logic [2:0]       count_push;
  logic [2:0]       count_next;
  logic             ready_hold;
  logic             ready_push;
  logic             ready_next;
  logic [127:0]     head_data;
  logic             push_clk;
  logic             pop_clk;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Both outcomes are prepared from registers so that in_valid only makes
  // the final choice in front of the count and in_ready flip-flops.
  assign count_hold = count - {2'b00, cell_pop};
  assign count_push = count_hold + {2'b00, in_ready};
  assign ready_hold = count_hold < 3'd4;
  assign ready_push = count_push < 3'd4;
  assign count_next = in_valid ? count_push : count_hold;
  assign ready_next = in_valid ? ready_push : ready_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 3'd0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= ready_next;
    end
  end

  assign cell_available = count != 3'd0;

  // ==========================================================================
  // Entries
  // ==========================================================================

  im_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (in_valid & in_ready),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 4'b0001;
    end else begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    im_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid & in_ready & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  // ==========================================================================
  // Head to the write stream
  // ==========================================================================

  im_clock_gate u_pop_gate (
    .clk       (clk),
    .enable    (cell_pop),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 4'b0001;
    end else begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({128{read_select[i]}} & entry[i]);
    end
  end

  // One copy for each SRAM column, because the banks take the data on the
  // falling edge and half a cycle is too short to cross the whole core. The
  // keep attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge pop_clk) begin
    write_data_west <= head_data;
  end

  (* keep *)
  always_ff @(posedge pop_clk) begin
    write_data_east <= head_data;
  end

endmodule
