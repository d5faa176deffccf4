# ==============================================================================
# release_1_2_rtl.patch  Release 1.2 RTL, CONTROL register and EXCISE
# ==============================================================================

--- a/rtl/im_apb_regs.sv
+++ b/rtl/im_apb_regs.sv
@@ -24,6 +24,7 @@
   output logic [9:0]  staged_raise_margin,
   output logic [9:0]  staged_target_margin,
   output logic [9:0]  staged_ref_floor,
+  output logic        staged_excise,
   output logic        commit_request,
   input  logic        commit_pending,
 
@@ -41,6 +42,7 @@
   localparam logic [7:0] ADDR_REF_FLOOR     = 8'h0C;
   localparam logic [7:0] ADDR_COMMIT        = 8'h10;
   localparam logic [7:0] ADDR_COUNTS        = 8'h14;
+  localparam logic [7:0] ADDR_CONTROL       = 8'h18;
 
   localparam logic [5:0] RESET_K             = 6'd16;
   localparam logic [9:0] RESET_RAISE_MARGIN  = 10'd192;
@@ -58,6 +60,7 @@
   logic write_raise_margin;
   logic write_target_margin;
   logic write_ref_floor;
+  logic write_control;
   logic access_error;
 
   // The synchronised reset doubles as pready, so an access waits while the
@@ -74,7 +77,8 @@
       ADDR_TARGET_MARGIN,
       ADDR_REF_FLOOR,
       ADDR_COMMIT,
-      ADDR_COUNTS: mapped = 1'b1;
+      ADDR_COUNTS,
+      ADDR_CONTROL: mapped = 1'b1;
       default:     mapped = 1'b0;
     endcase
   end
@@ -85,6 +89,7 @@
   assign write_raise_margin  = write & (apb_paddr == ADDR_RAISE_MARGIN);
   assign write_target_margin = write & (apb_paddr == ADDR_TARGET_MARGIN);
   assign write_ref_floor     = write & (apb_paddr == ADDR_REF_FLOOR);
+  assign write_control       = write & (apb_paddr == ADDR_CONTROL);
   assign commit_request      = write & (apb_paddr == ADDR_COMMIT) & apb_pwdata[0];
 
   // ==========================================================================
@@ -156,6 +161,16 @@
     end
   end
 
+  // EXCISE has no gated clock of its own. It is held by its enable on the free
+  // pclk, so that a spare flip-flop and a mux can carry it.
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      staged_excise <= 1'b1;
+    end else if (write_control) begin
+      staged_excise <= apb_pwdata[0];
+    end
+  end
+
   // ==========================================================================
   // Read data and error
   // ==========================================================================
@@ -173,6 +188,7 @@
         ADDR_REF_FLOOR:     read_value = {22'd0, staged_ref_floor};
         ADDR_COMMIT:        read_value = {31'd0, commit_pending};
         ADDR_COUNTS:        read_value = counts_value;
+        ADDR_CONTROL:       read_value = {31'd0, staged_excise};
         default:            read_value = 32'd0;
       endcase
     end
--- a/rtl/im_cdc_handshake.sv
+++ b/rtl/im_cdc_handshake.sv
@@ -13,6 +13,7 @@
   input  logic [9:0]  staged_raise_margin,
   input  logic [9:0]  staged_target_margin,
   input  logic [9:0]  staged_ref_floor,
+  input  logic        staged_excise,
   output logic        commit_pending,
   output logic [31:0] counts_value,
 
@@ -24,6 +25,7 @@
   output logic [9:0]  config_raise_margin,
   output logic [9:0]  config_target_margin,
   output logic [9:0]  config_ref_floor,
+  output logic        config_excise,
   input  logic        counts_send,
   input  logic [31:0] counts_word
 );
@@ -48,6 +50,7 @@
   logic        config_load;
   logic [35:0] config_holding;
   logic        config_holding_clk;
+  logic        config_holding_excise;
 
   im_sync u_config_ack_sync (
     .clk      (pclk),
@@ -103,6 +106,13 @@
     config_holding <= {staged_k, staged_raise_margin, staged_target_margin, staged_ref_floor};
   end
 
+  // EXCISE loads with the holding registers, by enable on the free pclk
+  always_ff @(posedge pclk) begin
+    if (config_load) begin
+      config_holding_excise <= staged_excise;
+    end
+  end
+
   // ==========================================================================
   // Settings, clk side
   // ==========================================================================
@@ -128,15 +138,15 @@
 `ifndef SYNTHESIS
     begin : holding_check
       static logic        seen = 1'b0;
-      static logic [35:0] sent = '0;
+      static logic [36:0] sent = '0;
 
       if (rst_n && config_capture)
-        assert (scan_mode || config_holding == sent);
+        assert (scan_mode || {config_holding_excise, config_holding} == sent);
       if (!config_request)
         seen = 1'b0;
       else if (!seen) begin
         seen = 1'b1;
-        sent = config_holding;
+        sent = {config_holding_excise, config_holding};
       end
     end
 `endif
@@ -170,6 +180,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      config_excise <= 1'b1;
+    end else if (config_capture) begin
+      config_excise <= config_holding_excise;
+    end
+  end
+
   // ==========================================================================
   // Counts, clk side
   // ==========================================================================
--- a/rtl/im_excise.sv
+++ b/rtl/im_excise.sv
@@ -16,6 +16,8 @@
   input  logic [9:0]   in_target_margin,
   input  logic         in_row_first,
   input  logic         in_segment_last,
+  input  logic         segment_taken,
+  input  logic         segment_excise,
   output logic         out_valid,
   output logic [127:0] out_data,
   output logic [3:0]   out_flag,
@@ -355,6 +357,12 @@
   // ==========================================================================
 
   logic [9:0]  difference [4];
+  logic        excise_head;
+  logic [3:0]  select_flag;
+
+  // With EXCISE off a flagged channel keeps a gain of 1.0 and leaves with
+  // flag 0, but it is still counted from stage3_flag below.
+  assign select_flag = stage3_flag & {4{excise_head}};
 
   // An unflagged channel gets a gain of 4096 (1.0), at which the multiplier
   // would return its sample unchanged. The rescale passes such a sample around
@@ -362,7 +370,7 @@
   always_comb begin
     for (int channel = 0; channel < 4; channel++) begin
       difference[channel] = stage3_log_mag[channel] - stage3_target;
-      if (stage3_flag[channel]) begin
+      if (select_flag[channel]) begin
         gain[channel] = antilog_table(difference[channel][5:0]) >> difference[channel][9:6];
       end else begin
         gain[channel] = 13'd4096;
@@ -389,7 +397,7 @@
   logic [3:0] flag_delayed [4:STAGES];
 
   always_ff @(posedge tail_clk) begin
-    flag_delayed[4] <= stage3_flag;
+    flag_delayed[4] <= select_flag;
     for (int stage = 5; stage <= STAGES; stage++) begin
       flag_delayed[stage] <= flag_delayed[stage - 1];
     end
@@ -507,4 +515,57 @@
     end
   end
 
+  // ==========================================================================
+  // EXCISE by segment
+  // ==========================================================================
+
+  // EXCISE is taken with the other settings when a segment's first cell
+  // reaches the row statistics, and used while that segment's cells leave
+  // stage 3. Two entries are enough: the statistics of a segment begin only
+  // after all but four rows of the segment before it have begun excision, and
+  // a row's cells leave stage 3 within a few cycles of their read credits.
+  logic excise_entry [2];
+  logic excise_write_pointer;
+  logic excise_read_pointer;
+
+  always_ff @(posedge clk) begin
+    for (int entry = 0; entry < 2; entry++) begin
+      if (segment_taken && excise_write_pointer == 1'(entry)) begin
+        excise_entry[entry] <= segment_excise;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      excise_write_pointer <= 1'b0;
+      excise_read_pointer  <= 1'b0;
+    end else begin
+      excise_write_pointer <= excise_write_pointer ^ segment_taken;
+      excise_read_pointer  <= excise_read_pointer ^ close_enable;
+    end
+  end
+
+  assign excise_head = excise_entry[excise_read_pointer];
+
+  // occupancy, for the checks only
+  logic [1:0] excise_queue_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      excise_queue_count <= 2'd0;
+    end else begin
+      excise_queue_count <= excise_queue_count + 2'(segment_taken) - 2'(close_enable);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (segment_taken && !close_enable) begin
+      assert (scan_mode || excise_queue_count != 2'd2);
+    end
+    if (close_enable) begin
+      assert (scan_mode || excise_queue_count != 2'd0);
+    end
+  end
+
 endmodule
--- a/rtl/im_row_stats.sv
+++ b/rtl/im_row_stats.sv
@@ -23,7 +23,8 @@
   output logic         floor_raised,
   output logic [9:0]   floor_ref_floor,
   output logic [9:0]   floor_target_margin,
-  input  logic         floor_pop
+  input  logic         floor_pop,
+  output logic         segment_taken
 );
 
   // ==========================================================================
@@ -43,6 +44,7 @@
   assign cell_insert           = cell_valid && (SORT_ENTRIES == 64 || !cell_range[0]);
   assign cell_read             = cell_valid && cell_row_last;
   assign cell_first_of_segment = cell_valid && cell_segment_first;
+  assign segment_taken         = cell_first_of_segment;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/minnow_im.sv
+++ b/rtl/minnow_im.sv
@@ -95,6 +95,8 @@
   logic [9:0]           config_raise_margin;
   logic [9:0]           config_target_margin;
   logic [9:0]           config_ref_floor;
+  logic                 config_excise;
+  logic                 segment_taken;
   logic                 floor_valid;
   logic [9:0]           floor_value;
   logic                 floor_raised;
@@ -206,7 +208,8 @@
     .floor_raised         (floor_raised),
     .floor_ref_floor      (floor_ref_floor),
     .floor_target_margin  (floor_target_margin),
-    .floor_pop            (floor_pop)
+    .floor_pop            (floor_pop),
+    .segment_taken        (segment_taken)
   );
 
   // ==========================================================================
@@ -276,6 +279,8 @@
     .in_target_margin      (head_target_margin),
     .in_row_first          (head_row_first),
     .in_segment_last       (head_segment_last),
+    .segment_taken         (segment_taken),
+    .segment_excise        (config_excise),
     .out_valid             (excise_valid),
     .out_data              (excise_data),
     .out_flag              (excise_flag),
@@ -319,6 +324,7 @@
   logic [9:0]  staged_raise_margin;
   logic [9:0]  staged_target_margin;
   logic [9:0]  staged_ref_floor;
+  logic        staged_excise;
   logic        commit_request;
   logic        commit_pending;
   logic [31:0] counts_value;
@@ -339,6 +345,7 @@
     .staged_raise_margin  (staged_raise_margin),
     .staged_target_margin (staged_target_margin),
     .staged_ref_floor     (staged_ref_floor),
+    .staged_excise        (staged_excise),
     .commit_request       (commit_request),
     .commit_pending       (commit_pending),
     .counts_value         (counts_value)
@@ -354,6 +361,7 @@
     .staged_raise_margin  (staged_raise_margin),
     .staged_target_margin (staged_target_margin),
     .staged_ref_floor     (staged_ref_floor),
+    .staged_excise        (staged_excise),
     .commit_pending       (commit_pending),
     .counts_value         (counts_value),
     .clk                  (clk),
@@ -363,6 +371,7 @@
     .config_raise_margin  (config_raise_margin),
     .config_target_margin (config_target_margin),
     .config_ref_floor     (config_ref_floor),
+    .config_excise        (config_excise),
     .counts_send          (count_close),
     .counts_word          (counts_word)
   );
