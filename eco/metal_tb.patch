--- a/tb/pdoa_tb.sv
+++ b/tb/pdoa_tb.sv
@@ -240,6 +240,8 @@
   int          overrun_count = 0;
   logic [1:0]  clip_value = '0;
   logic [1:0]  clip_before = '0;
+  logic [1:0]  since_value = '0;
+  logic [1:0]  since_before = '0;
 
   // preamble being sent
   int          drive_left = 0;
@@ -349,6 +351,8 @@
         if (res_data !== want) fail($sformatf("result word: expected %h, got %h", want, res_data));
         clip_before = clip_value;
         clip_value = expect_clip;
+        since_before = since_value;
+        since_value |= expect_clip;
         latency = core_cycle - expect_end;
         if (expect_ready_high && latency > DEADLINE)
           fail($sformatf("result rose %0d cycles after the preamble, limit %0d", latency, DEADLINE));
@@ -1012,6 +1016,7 @@
         ready_at = rsp_serve_core[ticket % SLOTS] + READY_AFTER_ENABLE;
         overrun_count = 0;
         overrun_known = 1'b1;
+        since_value = '0;
       end
       enable_bit = value;
       ctrl_settle_fab = fab_cycle + 8;
@@ -1042,6 +1047,7 @@
                               output logic [31:0] want, output logic [31:0] mask);
       want = '0;
       want[30:29] = clip_value;
+      want[7:6] = since_value;
       mask = 32'hE000_00C0;
       if (state >= 0) begin
         want[2:0] = 3'(state);
@@ -1200,6 +1206,8 @@
       overrun_known = 1'b1;
       clip_value = '0;
       clip_before = '0;
+      since_value = '0;
+      since_before = '0;
       ctrl_settle_fab = fab_cycle + 8;
     endtask
 
@@ -1813,6 +1821,7 @@
             if (state == SEARCH) mask[25:16] = '0;
             if (state == RESULT) mask[28:26] = '0;
             if (state != RESULT) want[30:29] = clip_before;
+            if (state != RESULT) want[7:6] = since_before;
             if ((probe_data[k] & mask) !== (want & mask))
               fail($sformatf("STATUS probe in state %0d: read %h, expected %h under mask %h", state, probe_data[k], want, mask));
             sweep_state[j][k] = state;
@@ -2411,12 +2420,14 @@
     endtask
 
 `include "eco/tb/pdoa_status_tests.svh"
+`include "eco/tb/pdoa_metal_tests.svh"
   endclass
 
   // ---------------------------------------------------------------------
   // Main
 
   initial begin
+    string then_name;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
 
@@ -2440,11 +2451,18 @@
       "core_reset": runs::run_core_reset();
       "fab_reset": runs::run_fab_reset();
       "clipping": runs::run_clipping();
+      "clipped_since": runs::run_clipped_since();
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
 
-    // Run the clipping sequence after another run, since the sign-off bench takes at most twelve runs.
-    if ($test$plusargs("then=clipping")) runs::run_clipping();
+    // Run a clipping sequence after another run, since the sign-off bench takes at most twelve runs.
+    if ($value$plusargs("then=%s", then_name)) begin
+      case (then_name)
+        "clipping": runs::run_clipping();
+        "clipped_since": runs::run_clipped_since();
+        default: fail($sformatf("unknown run '%s' after +then", then_name));
+      endcase
+    end
 
     // let the monitors see a few more cycles
     runs::core_wait(200);
