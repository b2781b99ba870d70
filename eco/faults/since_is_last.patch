diff -ru a/rtl/pdoa_control.sv b/rtl/pdoa_control.sv
--- a/rtl/pdoa_control.sv
+++ b/rtl/pdoa_control.sv
@@ -419,7 +419,7 @@
   assign host_value = host_component ? host_word[2*SUM_W-1:SUM_W] : host_word[SUM_W-1:0];
 
   assign status_word = {1'b0, status_clipped_b, status_clipped_a, result[63:61], status_peak,
-                        overrun_count, clipped_since_b, clipped_since_a, overrun_count != 8'd0,
+                        overrun_count, status_clipped_b, status_clipped_a, overrun_count != 8'd0,
                         loaded, ready, state};
 
   always_ff @(posedge clk) begin
