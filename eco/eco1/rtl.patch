--- a/rtl/group_aligner.sv
+++ b/rtl/group_aligner.sv
@@ -40,6 +40,10 @@
 
     always_comb begin
         case (group_mode)
+            2'd0: begin
+                members       = {4'b1000, 4'b0100, 4'b0010, 4'b0001};
+                group_of_lane = {2'd3, 2'd2, 2'd1, 2'd0};
+            end
             2'd1: begin
                 members       = {4'b0000, 4'b1100, 4'b0000, 4'b0011};
                 group_of_lane = {2'd2, 2'd2, 2'd0, 2'd0};
@@ -48,9 +52,9 @@
                 members       = {4'b0000, 4'b0000, 4'b0000, 4'b1111};
                 group_of_lane = {2'd0, 2'd0, 2'd0, 2'd0};
             end
-            default: begin
-                members       = {4'b1000, 4'b0100, 4'b0010, 4'b0001};
-                group_of_lane = {2'd3, 2'd2, 2'd1, 2'd0};
+            2'd3: begin
+                members       = {4'b1000, 4'b0100, 4'b0000, 4'b0011};
+                group_of_lane = {2'd3, 2'd2, 2'd0, 2'd0};
             end
         endcase
     end
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -41,7 +41,7 @@
     output logic         status_acknowledge
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4846_4D01;
+    localparam logic [31:0] BLOCK_ID = 32'h4846_4D02;
 
     // Address decode
     logic address_control;
