# ============================================================================
# sifaka_rpe_b1_tb.patch : revision B1 testbench
# ============================================================================
--- a/tb/sifaka_rpe_tb.sv
+++ b/tb/sifaka_rpe_tb.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// sifaka_rpe_tb.sv : self-checking testbench of the proposal engine, revision B
+// sifaka_rpe_tb.sv : self-checking testbench of the proposal engine, revision B1
 // ============================================================================
 
 `timescale 1ns / 1ps
@@ -25,11 +25,12 @@
   localparam real   APB_PHASE_NS    = 3.313;
   localparam string CASE_ROOT       = "tests/cases/";
   localparam string CASE_PREFIX     = "b_";
-  localparam string REPLAY_CASE     = "b_sectors";
+  localparam string RULE_PREFIX     = "b1_";
+  localparam string REPLAY_CASE     = "b1_pairs";
   localparam string CLOSE_OUT_CASE  = "b_worstcase";
   localparam string CHECKER_CASE    = "b_minwidth";
   localparam string COMMIT_CASE     = "b_random";
-  localparam string EXHAUST_CASE    = "b_exhaust";
+  localparam string EXHAUST_CASE    = "b1_exhaust";
   localparam string BOUNDARY_CASE   = "b_boundary";
   localparam int    LINE_SECTOR     = 8;
   localparam int    SECTORS         = 16;
@@ -53,7 +54,7 @@
   localparam logic [11:0] REG_LIST_ACK     = 12'h060;
   localparam logic [11:0] REG_STATUS_CLEAR = 12'h064;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5250_4542;
+  localparam logic [31:0] ID_VALUE         = 32'h5250_4231;
   localparam logic [31:0] FRAME_SIZE_RESET = 32'h00C0_0100;
   localparam logic [31:0] EDGE_THR_RESET   = 32'h0000_0040;
   localparam logic [31:0] TILE_THR_RESET   = 32'h0808_0100;
@@ -358,9 +359,16 @@
   int    case_descriptors = 0;
   string case_name        = "";
 
-  // Case folders of revision B
+  // The join rule of revision B1 changes the lists of the revision B cases
+  // workload, sectors and exhaust, so they are not run. The workload, random
+  // and exhaust runs take the revision B1 cases of those names, and the
+  // random one holds the revision B frames and three more. The other
+  // revision B cases give the same lists under both rules.
   function automatic string case_folder(string name);
-    return {CASE_PREFIX, name};
+    case (name)
+      "workload", "random", "exhaust", "pairs", "checker": return {RULE_PREFIX, name};
+      default:                                             return {CASE_PREFIX, name};
+    endcase
   endfunction
 
   // ==========================================================================
