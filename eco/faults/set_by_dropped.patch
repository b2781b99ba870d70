diff -ru a/rtl/pdoa_control.sv b/rtl/pdoa_control.sv
--- a/rtl/pdoa_control.sv
+++ b/rtl/pdoa_control.sv
@@ -402,7 +402,7 @@
     if (!rst_n || load) begin
       clipped_since_a <= 1'b0;
       clipped_since_b <= 1'b0;
-    end else if (result_formed) begin
+    end else if (result_formed || overrun) begin
       clipped_since_a <= clipped_since_a | clipped_a;
       clipped_since_b <= clipped_since_b | clipped_b;
     end
