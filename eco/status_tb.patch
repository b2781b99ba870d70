--- a/tb/pdoa_tb.sv
+++ b/tb/pdoa_tb.sv
@@ -197,6 +197,15 @@
     for (int m = 0; m <= 256; m++) sine_quarter[m] = int'(511.0 * $sin(2.0 * 3.14159265358979323846 * m / 1024.0));
   end
 
+  function automatic bit at_rail(input logic [7:0] value);
+    return value == 8'h80 || value == 8'h7F;
+  endfunction
+
+  // Chains of a sample with I or Q at a rail, B in bit 1 and A in bit 0 as in STATUS[30:29]
+  function automatic logic [1:0] clipped(input logic [31:0] word);
+    return {at_rail(word[15:8]) || at_rail(word[7:0]), at_rail(word[31:24]) || at_rail(word[23:16])};
+  endfunction
+
   // ---------------------------------------------------------------------
   // Sample port driver
 
@@ -205,6 +214,7 @@
   logic [60:0] expect_body = '0;
   bit          expect_searched = 1'b0;
   logic [9:0]  expect_peak = '0;
+  logic [1:0]  expect_clip = '0;
   int          expect_samples = 0;
   longint      expect_end = 0;
   bit          expect_ready_high = 1'b0;
@@ -228,6 +238,8 @@
   logic [9:0]  peak_value = '0;
   bit          overrun_known = 1'b1;
   int          overrun_count = 0;
+  logic [1:0]  clip_value = '0;
+  logic [1:0]  clip_before = '0;
 
   // preamble being sent
   int          drive_left = 0;
@@ -240,6 +252,9 @@
   bit          plan_searched = 1'b0;
   logic [9:0]  plan_peak = '0;
   int          plan_samples = 0;
+  logic [1:0]  drive_clip = '0;
+  bit          idle_fixed = 1'b0;
+  logic [31:0] idle_word = '0;
   longint      rise_cycle = 0;
   longint      fall_cycle = 0;
   event        preamble_end;
@@ -262,13 +277,15 @@
     if (drive_left > 0) begin
       word = drive_generated ? generated[drive_index] : case_sample(drive_preamble, drive_index);
       if (drive_index == 0) rise_cycle = core_cycle + 1;
+      if (drive_index == 0) drive_clip = '0;
+      drive_clip |= clipped(word);
       {rxa_i, rxa_q, rxb_i, rxb_q} = word;
       rx_valid = 1'b1;
       drive_index++;
       drive_left--;
       drive_active = 1'b1;
     end else begin
-      {rxa_i, rxa_q, rxb_i, rxb_q} = $urandom();
+      {rxa_i, rxa_q, rxb_i, rxb_q} = idle_fixed ? idle_word : $urandom();
       rx_valid = 1'b0;
       if (drive_active) begin
         drive_active = 1'b0;
@@ -280,6 +297,7 @@
           expect_searched = plan_searched;
           expect_peak = plan_peak;
           expect_samples = plan_samples;
+          expect_clip = drive_clip;
           expect_end = fall_cycle;
           expect_ready_high = 1'b1;
         end
@@ -329,6 +347,8 @@
         if (expect_kind == EXPECT_NONE) fail($sformatf("result %h offered with no result due", res_data));
         want = {3'(seq_next), expect_body};
         if (res_data !== want) fail($sformatf("result word: expected %h, got %h", want, res_data));
+        clip_before = clip_value;
+        clip_value = expect_clip;
         latency = core_cycle - expect_end;
         if (expect_ready_high && latency > DEADLINE)
           fail($sformatf("result rose %0d cycles after the preamble, limit %0d", latency, DEADLINE));
@@ -1021,6 +1041,7 @@
     static task status_expect(input int state, input int ready, input int loaded, input bit in_result,
                               output logic [31:0] want, output logic [31:0] mask);
       want = '0;
+      want[30:29] = clip_value;
       mask = 32'hE000_00C0;
       if (state >= 0) begin
         want[2:0] = 3'(state);
@@ -1177,6 +1198,8 @@
       peak_known = 1'b0;
       overrun_count = 0;
       overrun_known = 1'b1;
+      clip_value = '0;
+      clip_before = '0;
       ctrl_settle_fab = fab_cycle + 8;
     endtask
 
@@ -1789,6 +1812,7 @@
             want[28:26] = 3'(seq_before);
             if (state == SEARCH) mask[25:16] = '0;
             if (state == RESULT) mask[28:26] = '0;
+            if (state != RESULT) want[30:29] = clip_before;
             if ((probe_data[k] & mask) !== (want & mask))
               fail($sformatf("STATUS probe in state %0d: read %h, expected %h under mask %h", state, probe_data[k], want, mask));
             sweep_state[j][k] = state;
@@ -2385,6 +2409,8 @@
       status_expect(IDLE, 0, 0, 1'b0, want, mask);
       check_response(ticket, RESP_OKAY, want, mask, "STATUS read in the first cycle after the fabric reset");
     endtask
+
+`include "eco/tb/pdoa_status_tests.svh"
   endclass
 
   // ---------------------------------------------------------------------
@@ -2413,9 +2439,13 @@
       "ready_sweep": runs::run_ready_sweep();
       "core_reset": runs::run_core_reset();
       "fab_reset": runs::run_fab_reset();
+      "clipping": runs::run_clipping();
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
 
+    // Run the clipping sequence after another run, since the sign-off bench takes at most twelve runs.
+    if ($test$plusargs("then=clipping")) runs::run_clipping();
+
     // let the monitors see a few more cycles
     runs::core_wait(200);
     note($sformatf("run %s: %0d checks, %0d results taken, %0d core cycles", test_name, check_count, results_taken, core_cycle));
