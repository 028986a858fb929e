# ============================================================================
# sifaka_rpe_b_rtl.patch : revision B RTL, angle-gated merging
# ============================================================================
--- a/rtl/rpe_apb_regs.sv
+++ b/rtl/rpe_apb_regs.sv
@@ -61,7 +61,6 @@
   localparam logic [9:0] WORD_LIST_ACK     = 10'h018;
   localparam logic [9:0] WORD_STATUS_CLEAR = 10'h019;
 
-  localparam logic [31:0] ID_VALUE = 32'h5250_4541;
 
   // ---------------------------------------------------------------- decode
   logic [9:0] word;
@@ -235,11 +234,16 @@
   assign status_index = apb_paddr[5:2];
 
   // ---------------------------------------------------------------- read data
+  logic [31:0] id_value;
   logic [31:0] local_data;
 
+  rpe_id_value u_id_value (
+    .value (id_value)
+  );
+
   always_comb begin
     case (word)
-      WORD_ID:          local_data = ID_VALUE;
+      WORD_ID:          local_data = id_value;
       WORD_FRAME_SIZE:  local_data = {8'd0, height_q, 7'd0, width_q};
       WORD_EDGE_THR:    local_data = {21'd0, edge_thr_q};
       WORD_TILE_THR:    local_data = {4'd0, coh_min_q, 1'b0, edge_min_q, energy_min_q};
--- a/rtl/rpe_id_value.sv
+++ b/rtl/rpe_id_value.sv
@@ -0,0 +1,13 @@
+// ============================================================================
+// rpe_id_value.sv : ID register value on tie cells
+// ============================================================================
+
+// The value stands in a module of its own, so that each bit keeps its own
+// tie cell and a metal-only change can give it another value.
+module rpe_id_value (
+  output logic [31:0] value
+);
+
+  assign value = 32'h5250_4542;
+
+endmodule
--- a/rtl/rpe_region_merge.sv
+++ b/rtl/rpe_region_merge.sv
@@ -129,6 +129,12 @@
     return index;
   endfunction
 
+  // Bar tiles join only with a near sector, matrix tiles whatever their sectors
+  function automatic logic tiles_join(input logic [1:0] class_a, input logic [1:0] class_b,
+                                      input logic sectors_near);
+    return (class_a == class_b) && ((class_a != CLASS_BAR) || sectors_near);
+  endfunction
+
   function automatic logic at_most_one(input logic [4:0] requests);
     return (requests & (requests - 5'd1)) == 5'd0;
   endfunction
@@ -273,6 +279,27 @@
   logic [7:0]  left_root;
   logic [7:0]  left_open;
   logic [1:0]  left_class;
+  logic [3:0]  left_sector;
+
+  // The sector tests stand in modules of their own, so that their gates can
+  // be found and replaced by a metal-only change of the join rule.
+  logic [3:0]  upper_difference;
+  logic [3:0]  left_difference;
+  logic        upper_near;
+  logic        left_near;
+
+  assign upper_difference = label_word.sector - tile_sector;
+  assign left_difference  = left_sector - tile_sector;
+
+  rpe_sector_near u_upper_near (
+    .difference (upper_difference),
+    .near       (upper_near)
+  );
+
+  rpe_sector_near u_left_near (
+    .difference (left_difference),
+    .near       (left_near)
+  );
 
   rpe_clock_gate u_tile_gate (
     .clk         (clk),
@@ -304,8 +331,8 @@
       slot_row_end     <= tile_row_end;
       slot_frame_end   <= tile_frame_end;
       slot_code        <= is_code(tile_class);
-      slot_upper_match <= (tile_row != 8'd0) && (label_word.tile_class == tile_class);
-      slot_left_match  <= left_valid && (left_class == tile_class);
+      slot_upper_match <= (tile_row != 8'd0) && tiles_join(label_word.tile_class, tile_class, upper_near);
+      slot_left_match  <= left_valid && tiles_join(left_class, tile_class, left_near);
     end
   end
 
@@ -394,7 +421,6 @@
   logic        cache_valid;
 
   // The older root survives a union (earlier opening row, then lower label).
-  // Revision B adds its sector test to the two join terms.
   always_comb begin
     upper_root        = parent_word.parent;
     upper_open        = parent_word.open_row;
@@ -474,6 +500,7 @@
       left_root           <= '0;
       left_open           <= '0;
       left_class          <= '0;
+      left_sector         <= '0;
     end
     else begin
       decided_root        <= root;
@@ -493,6 +520,7 @@
       left_root           <= root;
       left_open           <= root_open;
       left_class          <= slot_class;
+      left_sector         <= slot_sector;
     end
   end
 
--- a/rtl/rpe_sector_near.sv
+++ b/rtl/rpe_sector_near.sv
@@ -0,0 +1,13 @@
+// ============================================================================
+// rpe_sector_near.sv : sector test of the join rule
+// ============================================================================
+
+// Sectors within one of each other, around the circle
+module rpe_sector_near (
+  input  logic [3:0] difference,
+  output logic       near
+);
+
+  assign near = (difference == 4'd0) || (difference == 4'd1) || (difference == 4'd15);
+
+endmodule
--- a/rtl/rpe_tile_class.sv
+++ b/rtl/rpe_tile_class.sv
@@ -250,6 +250,8 @@
   logic        wait_clk;
   logic [11:0] xy_wait;
   logic [11:0] diff_wait;
+  logic        xy_negative;
+  logic        diff_negative;
   logic        operand_clk;
   logic [11:0] operand;
 
@@ -262,11 +264,15 @@
 
   always_ff @(posedge wait_clk or negedge rst_n) begin
     if (!rst_n) begin
-      xy_wait   <= '0;
-      diff_wait <= '0;
+      xy_wait       <= '0;
+      diff_wait     <= '0;
+      xy_negative   <= 1'b0;
+      diff_negative <= 1'b0;
     end else begin
-      xy_wait   <= xy_mag;
-      diff_wait <= diff_mag;
+      xy_wait       <= xy_mag;
+      diff_wait     <= diff_mag;
+      xy_negative   <= scaled_xy[12];
+      diff_negative <= scaled_a < scaled_b;
     end
   end
 
@@ -379,6 +385,70 @@
   assign coherent = (coh_num >= coh_excess);
 
   // ==========================================================================
+  // Cycles 3 and 4: orientation sector
+  // ==========================================================================
+
+  // X = |a - b| and Y = 2 |xy|. The compares stand for tan 11.25 and
+  // tan 33.75 degrees, and a tensor on a compare takes the higher step.
+  logic [20:0] sector_x;
+  logic [20:0] sector_y;
+  logic [3:0]  compare;
+
+  assign sector_x = 21'(diff_wait);
+  assign sector_y = {8'd0, xy_wait, 1'b0};
+  assign compare  = {(sector_y * 21'd51) >= (sector_x * 21'd256),
+                     (sector_y * 21'd171) >= (sector_x * 21'd256),
+                     (sector_y * 21'd256) >= (sector_x * 21'd171),
+                     (sector_y * 21'd256) >= (sector_x * 21'd51)};
+
+  logic       compare_clk;
+  logic [3:0] sector_compare;
+  logic       sector_zero;
+  logic       sector_xy_negative;
+  logic       sector_diff_negative;
+
+  rpe_clock_gate u_compare_gate (
+    .clk         (clk),
+    .enable      (stage_valid[3]),
+    .test_enable (scan_en),
+    .gated_clk   (compare_clk)
+  );
+
+  always_ff @(posedge compare_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sector_compare       <= '0;
+      sector_zero          <= 1'b0;
+      sector_xy_negative   <= 1'b0;
+      sector_diff_negative <= 1'b0;
+    end else begin
+      sector_compare       <= compare;
+      sector_zero          <= (diff_wait == 12'd0) && (xy_wait == 12'd0);
+      sector_xy_negative   <= xy_negative;
+      sector_diff_negative <= diff_negative;
+    end
+  end
+
+  logic [3:0] sector_step;
+  logic [3:0] sector;
+
+  assign sector_step = 4'(sector_compare[0]) + 4'(sector_compare[1])
+                     + 4'(sector_compare[2]) + 4'(sector_compare[3]);
+
+  always_comb begin
+    if (sector_zero) begin
+      sector = 4'd0;
+    end else if (!sector_diff_negative && !sector_xy_negative) begin
+      sector = sector_step;
+    end else if (sector_diff_negative && !sector_xy_negative) begin
+      sector = 4'd8 - sector_step;
+    end else if (sector_diff_negative && sector_xy_negative) begin
+      sector = 4'd8 + sector_step;
+    end else begin
+      sector = 4'd0 - sector_step;
+    end
+  end
+
+  // ==========================================================================
   // Cycle 4: threshold tests and scores
   // ==========================================================================
 
@@ -408,6 +478,7 @@
   logic        test_mat_ok;
   logic [15:0] test_bar_score;
   logic [15:0] test_mat_score;
+  logic [3:0]  test_sector;
   logic [7:0]  test_row;
   logic [7:0]  test_col;
   logic        test_row_end;
@@ -427,6 +498,7 @@
       test_mat_ok    <= 1'b0;
       test_bar_score <= '0;
       test_mat_score <= '0;
+      test_sector    <= '0;
       test_row       <= '0;
       test_col       <= '0;
       test_row_end   <= 1'b0;
@@ -437,6 +509,7 @@
       test_mat_ok    <= mat_ok;
       test_bar_score <= bar_score;
       test_mat_score <= mat_score;
+      test_sector    <= sector;
       test_row       <= first_row;
       test_col       <= first_col;
       test_row_end   <= first_row_end;
@@ -482,6 +555,7 @@
       tile_col       <= '0;
       tile_class     <= CLASS_NONE;
       tile_score     <= '0;
+      tile_sector    <= '0;
       tile_row_end   <= 1'b0;
       tile_frame_end <= 1'b0;
     end else begin
@@ -489,6 +563,7 @@
       tile_col       <= test_col;
       tile_class     <= class_next;
       tile_score     <= score_next;
+      tile_sector    <= test_sector;
       tile_row_end   <= test_row_end;
       tile_frame_end <= test_frame_end;
     end
@@ -504,6 +579,4 @@
     end
   end
 
-  assign tile_sector = 4'd0;
-
 endmodule
