# ============================================================================
# rtl.patch : ECO 1 register changes, COLLISIONS write and ID
# ============================================================================
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -27,7 +27,7 @@
     // ------------------------------------------------------------------------
     // Register map
     // ------------------------------------------------------------------------
-    localparam logic [31:0] ID_VALUE       = 32'h5842_0001;
+    localparam logic [31:0] ID_VALUE       = 32'h5842_0002;
     localparam logic [11:0] ID             = 12'h000;
     localparam logic [11:0] PORT_ENABLE    = 12'h004;
     localparam logic [11:0] SELECT_WEIGHTS = 12'h008;
@@ -121,6 +121,8 @@
     logic [4:0]  collision_count;
     logic [4:0]  collision_count_q;
     logic [16:0] collision_sum;
+    logic [17:0] collision_rest;
+    logic        collision_floor;
     logic [15:0] error_bits;
     logic [15:0] collisions;
 
@@ -139,6 +141,13 @@
 
     assign collision_sum = {1'b0, collisions} + 17'(collision_count_q);
 
+    // A write subtracts its data from the count, floored at 0, and the
+    // cycle's collisions still count. The difference and the floor are
+    // formed side by side, so that one carry chain stands before the
+    // register.
+    assign collision_rest  = {2'b0, collisions} + 18'(collision_count_q) - {2'b0, access_wdata[15:0]};
+    assign collision_floor = collisions < access_wdata[15:0];
+
     // A set from a tile wins over the write's clear
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -150,12 +159,16 @@
         end
     end
 
-    // Saturating, and the write's clear wins over the count
+    // Saturating
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             collisions <= '0;
+        end else if (write & sel_collisions & collision_floor) begin
+            collisions <= 16'(collision_count_q);
+        end else if (write & sel_collisions & collision_rest[16]) begin
+            collisions <= 16'hFFFF;
         end else if (write & sel_collisions) begin
-            collisions <= '0;
+            collisions <= collision_rest[15:0];
         end else if (collision_sum[16]) begin
             collisions <= 16'hFFFF;
         end else begin
