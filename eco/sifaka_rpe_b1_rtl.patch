# ============================================================================
# sifaka_rpe_b1_rtl.patch : revision B1 RTL, bar tiles join within two sectors
# ============================================================================
--- a/rtl/rpe_id_value.sv
+++ b/rtl/rpe_id_value.sv
@@ -8,6 +8,6 @@
   output logic [31:0] value
 );
 
-  assign value = 32'h5250_4542;
+  assign value = 32'h5250_4231;
 
 endmodule
--- a/rtl/rpe_sector_near.sv
+++ b/rtl/rpe_sector_near.sv
@@ -2,12 +2,13 @@
 // rpe_sector_near.sv : sector test of the join rule
 // ============================================================================
 
-// Sectors within one of each other, around the circle
+// Sectors within two of each other, around the circle
 module rpe_sector_near (
   input  logic [3:0] difference,
   output logic       near
 );
 
-  assign near = (difference == 4'd0) || (difference == 4'd1) || (difference == 4'd15);
+  assign near = (difference == 4'd0) || (difference == 4'd1) || (difference == 4'd2) ||
+                (difference == 4'd14) || (difference == 4'd15);
 
 endmodule
