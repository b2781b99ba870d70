diff -ru a/rtl/pdoa_control.sv b/rtl/pdoa_control.sv
--- a/rtl/pdoa_control.sv
+++ b/rtl/pdoa_control.sv
@@ -399,7 +399,7 @@
                          (state == ST_PHASE && enable && angle_out_valid);
 
   always_ff @(posedge clk) begin
-    if (!rst_n || load) begin
+    if (!rst_n || load || !enable) begin
       clipped_since_a <= 1'b0;
       clipped_since_b <= 1'b0;
     end else if (result_formed) begin
