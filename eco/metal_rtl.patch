diff -ru a/rtl/pdoa_control.sv b/rtl/pdoa_control.sv
--- a/rtl/pdoa_control.sv
+++ b/rtl/pdoa_control.sv
@@ -115,6 +115,9 @@
   logic [TAP_W-1:0] status_peak;
   logic             status_clipped_a;
   logic             status_clipped_b;
+  logic             result_formed;
+  logic             clipped_since_a;
+  logic             clipped_since_b;
   logic [31:0]      status_word;
 
   // Host requests
@@ -389,6 +392,22 @@
     end
   end
 
+  // Hold each chain's clip flag from one shadow load to the next
+  // A load and a result never fall in one cycle, since a result needs the
+  // shadows loaded, so the clear and the set never meet.
+  assign result_formed = (state == ST_DRAIN && drain_done && enable && !aborting && symbol_zero) ||
+                         (state == ST_PHASE && enable && angle_out_valid);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || load) begin
+      clipped_since_a <= 1'b0;
+      clipped_since_b <= 1'b0;
+    end else if (result_formed) begin
+      clipped_since_a <= clipped_since_a | clipped_a;
+      clipped_since_b <= clipped_since_b | clipped_b;
+    end
+  end
+
   // Drop the valid at once when the core reset is asserted
   assign res_valid = result_valid & rst_n;
   assign res_data = result;
@@ -400,7 +419,8 @@
   assign host_value = host_component ? host_word[2*SUM_W-1:SUM_W] : host_word[SUM_W-1:0];
 
   assign status_word = {1'b0, status_clipped_b, status_clipped_a, result[63:61], status_peak,
-                        overrun_count, 2'd0, overrun_count != 8'd0, loaded, ready, state};
+                        overrun_count, clipped_since_b, clipped_since_a, overrun_count != 8'd0,
+                        loaded, ready, state};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
