diff -ru a/rtl/pdoa_control.sv b/rtl/pdoa_control.sv
--- a/rtl/pdoa_control.sv
+++ b/rtl/pdoa_control.sv
@@ -395,7 +395,7 @@
   // Hold each chain's clip flag from one shadow load to the next
   // A load and a result never fall in one cycle, since a result needs the
   // shadows loaded, so the clear and the set never meet.
-  assign result_formed = (state == ST_DRAIN && drain_done && enable && !aborting && symbol_zero) ||
+  assign result_formed = (state == ST_DRAIN && drain_done && symbol_zero) ||
                          (state == ST_PHASE && enable && angle_out_valid);
 
   always_ff @(posedge clk) begin
