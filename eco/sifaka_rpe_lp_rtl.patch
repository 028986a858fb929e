# ============================================================================
# sifaka_rpe_lp_rtl.patch : revision LP RTL, the label maps and the free-label
# search behind clock gates of their own
# ============================================================================
--- a/rtl/rpe_region_merge.sv
+++ b/rtl/rpe_region_merge.sv
@@ -334,17 +334,47 @@
   logic [7:0]   free_label;
   logic [7:0]   free_label_next;
 
-  // Two stages, so the maps must settle one cycle after the tile arrives
+  // Two stages, so the maps must settle one cycle after the tile arrives.
+  // The search flops follow in_use one cycle late, so their gate opens in
+  // the cycle after any in_use bank's gate was open (search_open), which is
+  // the only cycle in which their next value can differ from their value.
+  logic [15:0]  in_use_open;
+  logic         search_open;
+  logic         search_clock;
+  logic [15:0]  group_full_next;
+  logic [63:0]  group_zero_next;
+
+  always_comb begin
+    for (int g = 0; g < 16; g++) begin
+      group_full_next[g]        = &in_use[16*g +: 16];
+      group_zero_next[4*g +: 4] = first_zero(in_use[16*g +: 16]);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      search_open <= 1'b0;
+    end
+    else begin
+      search_open <= |in_use_open;
+    end
+  end
+
+  rpe_clock_gate u_search_gate (
+    .clk         (clk),
+    .enable      (search_open),
+    .test_enable (scan_en),
+    .gated_clk   (search_clock)
+  );
+
+  always_ff @(posedge search_clock or negedge rst_n) begin
+    if (!rst_n) begin
       group_full <= '0;
       group_zero <= '0;
     end
     else begin
-      for (int g = 0; g < 16; g++) begin
-        group_full[g]         <= &in_use[16*g +: 16];
-        group_zero[4*g +: 4]  <= first_zero(in_use[16*g +: 16]);
-      end
+      group_full <= group_full_next;
+      group_zero <= group_zero_next;
     end
   end
 
@@ -549,37 +579,112 @@
 
   assign map_clear = kill || frame_end_commit;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      in_use   <= '0;
-      extended <= '0;
-      is_child <= '0;
-    end
-    else if (map_clear) begin
-      in_use   <= '0;
-      extended <= '0;
-      is_child <= '0;
+  // Each map is held in 16 banks of 16 labels, each bank behind a clock gate
+  // of its own. A decision writes one bit of each map at the end of cycle 4,
+  // so the gates of the written labels' banks open on stage_valid[4]: the
+  // in_use bank of decided_root on decided_new, the extended bank of
+  // decided_root on decided_keep, and the is_child bank of decided_child,
+  // which can lie in another bank than the root, on decided_union. A
+  // row-end commit and a clear change every bank and open every gate.
+  logic [255:0] in_use_next;
+  logic [255:0] extended_next;
+  logic [255:0] is_child_next;
+  logic [15:0]  extended_open;
+  logic [15:0]  is_child_open;
+  logic [15:0]  in_use_clock;
+  logic [15:0]  extended_clock;
+  logic [15:0]  is_child_clock;
+
+  always_comb begin
+    in_use_next   = in_use;
+    extended_next = extended;
+    is_child_next = is_child;
+    if (map_clear) begin
+      in_use_next   = '0;
+      extended_next = '0;
+      is_child_next = '0;
     end
     else if (row_end_commit) begin
-      in_use   <= in_use & extended & ~is_child;
-      extended <= '0;
-      is_child <= '0;
+      in_use_next   = in_use & extended & ~is_child;
+      extended_next = '0;
+      is_child_next = '0;
     end
     else if (stage_valid[4]) begin
       for (int i = 0; i < 256; i++) begin
         if (decided_new && (decided_root == 8'(i))) begin
-          in_use[i] <= 1'b1;
+          in_use_next[i] = 1'b1;
         end
         if (decided_keep && (decided_root == 8'(i))) begin
-          extended[i] <= 1'b1;
+          extended_next[i] = 1'b1;
         end
         if (decided_union && (decided_child == 8'(i))) begin
-          is_child[i] <= 1'b1;
+          is_child_next[i] = 1'b1;
         end
       end
     end
   end
 
+  always_comb begin
+    for (int g = 0; g < 16; g++) begin
+      in_use_open[g]   = map_clear || row_end_commit ||
+                         (stage_valid[4] && decided_new && (decided_root[7:4] == 4'(g)));
+      extended_open[g] = map_clear || row_end_commit ||
+                         (stage_valid[4] && decided_keep && (decided_root[7:4] == 4'(g)));
+      is_child_open[g] = map_clear || row_end_commit ||
+                         (stage_valid[4] && decided_union && (decided_child[7:4] == 4'(g)));
+    end
+  end
+
+  for (genvar g = 0; g < 16; g++) begin : map_bank
+    rpe_clock_gate u_in_use_gate (
+      .clk         (clk),
+      .enable      (in_use_open[g]),
+      .test_enable (scan_en),
+      .gated_clk   (in_use_clock[g])
+    );
+
+    rpe_clock_gate u_extended_gate (
+      .clk         (clk),
+      .enable      (extended_open[g]),
+      .test_enable (scan_en),
+      .gated_clk   (extended_clock[g])
+    );
+
+    rpe_clock_gate u_is_child_gate (
+      .clk         (clk),
+      .enable      (is_child_open[g]),
+      .test_enable (scan_en),
+      .gated_clk   (is_child_clock[g])
+    );
+
+    always_ff @(posedge in_use_clock[g] or negedge rst_n) begin
+      if (!rst_n) begin
+        in_use[16*g +: 16] <= '0;
+      end
+      else begin
+        in_use[16*g +: 16] <= in_use_next[16*g +: 16];
+      end
+    end
+
+    always_ff @(posedge extended_clock[g] or negedge rst_n) begin
+      if (!rst_n) begin
+        extended[16*g +: 16] <= '0;
+      end
+      else begin
+        extended[16*g +: 16] <= extended_next[16*g +: 16];
+      end
+    end
+
+    always_ff @(posedge is_child_clock[g] or negedge rst_n) begin
+      if (!rst_n) begin
+        is_child[16*g +: 16] <= '0;
+      end
+      else begin
+        is_child[16*g +: 16] <= is_child_next[16*g +: 16];
+      end
+    end
+  end
+
   // ==========================================================================
   // Record pipeline
   // ==========================================================================
@@ -1282,4 +1387,23 @@
     end
   end
 
+  // Exactness of the map and search gates: in functional mode, no bank's
+  // next value differs from its value in a cycle in which its gate is shut
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+    end
+    else if (!scan_en) begin
+      for (int g = 0; g < 16; g++) begin
+        assert (in_use_open[g] || (in_use_next[16*g +: 16] == in_use[16*g +: 16]))
+          else $error("in_use bank %0d changes behind its shut gate", g);
+        assert (extended_open[g] || (extended_next[16*g +: 16] == extended[16*g +: 16]))
+          else $error("extended bank %0d changes behind its shut gate", g);
+        assert (is_child_open[g] || (is_child_next[16*g +: 16] == is_child[16*g +: 16]))
+          else $error("is_child bank %0d changes behind its shut gate", g);
+      end
+      assert (search_open || ((group_full_next == group_full) && (group_zero_next == group_zero)))
+        else $error("free-label search changes behind its shut gate");
+    end
+  end
+
 endmodule
