diff -ru a/rtl/pdoa_control.sv b/rtl/pdoa_control.sv
--- a/rtl/pdoa_control.sv
+++ b/rtl/pdoa_control.sv
@@ -403,8 +403,8 @@
       clipped_since_a <= 1'b0;
       clipped_since_b <= 1'b0;
     end else if (result_formed) begin
-      clipped_since_a <= clipped_since_a | clipped_a;
-      clipped_since_b <= clipped_since_b | clipped_b;
+      clipped_since_a <= 1'b1;
+      clipped_since_b <= 1'b1;
     end
   end
 
