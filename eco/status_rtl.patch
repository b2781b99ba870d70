diff -ru a/rtl/pdoa.sv b/rtl/pdoa.sv
--- a/rtl/pdoa.sv
+++ b/rtl/pdoa.sv
@@ -78,6 +78,14 @@
   logic signed [SAMPLE_W-1:0] port_b_q;
   logic                       port_valid;
 
+  // Clipping in the current preamble
+  localparam logic [SAMPLE_W-1:0] CLIP_HIGH = {1'b0, {(SAMPLE_W - 1){1'b1}}};
+  localparam logic [SAMPLE_W-1:0] CLIP_LOW = {1'b1, {(SAMPLE_W - 1){1'b0}}};
+  logic                       port_a_clipped;
+  logic                       port_b_clipped;
+  logic                       clipped_a;
+  logic                       clipped_b;
+
   // Tracker and accumulation
   logic                      sample_accept;
   logic                      preamble_start;
@@ -204,6 +212,27 @@
     end
   end
 
+  // Mark a sample at either end of the range, beside its port registers
+  // The compare is made on the pins, so it loads none of the port
+  // registers, which start the derotators' critical paths.
+  always_ff @(posedge core_clk) begin
+    port_a_clipped <= (rxa_i == CLIP_HIGH) | (rxa_i == CLIP_LOW) | (rxa_q == CLIP_HIGH) | (rxa_q == CLIP_LOW);
+    port_b_clipped <= (rxb_i == CLIP_HIGH) | (rxb_i == CLIP_LOW) | (rxb_q == CLIP_HIGH) | (rxb_q == CLIP_LOW);
+  end
+
+  // Flag an accepted clipped sample, per chain
+  // The first sample of a preamble is accepted outside ACCUMULATE and DRAIN,
+  // so it restarts the flag.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      clipped_a <= 1'b0;
+      clipped_b <= 1'b0;
+    end else if (sample_accept) begin
+      clipped_a <= (clipped_a & accumulate_enable) | port_a_clipped;
+      clipped_b <= (clipped_b & accumulate_enable) | port_b_clipped;
+    end
+  end
+
   pdoa_tracker u_tracker (
     .clk(core_clk),
     .rst_n(core_reset_n),
@@ -376,6 +405,8 @@
     .symbol_zero(symbol_zero),
     .saturated_a(saturated_a),
     .saturated_b(saturated_b),
+    .clipped_a(clipped_a),
+    .clipped_b(clipped_b),
     .single_read_a(single_read_a),
     .single_read_b(single_read_b),
     .single_tap(single_tap),
diff -ru a/rtl/pdoa_control.sv b/rtl/pdoa_control.sv
--- a/rtl/pdoa_control.sv
+++ b/rtl/pdoa_control.sv
@@ -40,6 +40,8 @@
   // Accumulators
   input  logic                 saturated_a,
   input  logic                 saturated_b,
+  input  logic                 clipped_a,
+  input  logic                 clipped_b,
   output logic                 single_read_a,
   output logic                 single_read_b,
   output logic [TAP_W-1:0]     single_tap,
@@ -111,6 +113,8 @@
   logic [63:0]      result;
   logic [2:0]       sequence_number;
   logic [TAP_W-1:0] status_peak;
+  logic             status_clipped_a;
+  logic             status_clipped_b;
   logic [31:0]      status_word;
 
   // Host requests
@@ -360,16 +364,22 @@
       result <= '0;
       sequence_number <= 3'd0;
       status_peak <= '0;
+      status_clipped_a <= 1'b0;
+      status_clipped_b <= 1'b0;
     end else begin
       if (state == ST_DRAIN && drain_done && enable && !aborting && symbol_zero) begin
         result_valid <= 1'b1;
         result <= {sequence_number, saturated_a | saturated_b, 1'b0, 1'b1, 58'd0};
         sequence_number <= sequence_number + 3'd1;
+        status_clipped_a <= clipped_a;
+        status_clipped_b <= clipped_b;
       end else if (state == ST_PHASE && enable && angle_out_valid) begin
         result_valid <= 1'b1;
         result <= {sequence_number, saturated_a | saturated_b, result_no_edge, 1'b0, result_tap,
                    angle_phase_a, angle_pdoa, angle_value};
         sequence_number <= sequence_number + 3'd1;
+        status_clipped_a <= clipped_a;
+        status_clipped_b <= clipped_b;
       end else if (state == ST_RESULT && res_ready) begin
         result_valid <= 1'b0;
       end
@@ -389,8 +399,8 @@
   assign host_word = host_chain ? single_data_b : single_data_a;
   assign host_value = host_component ? host_word[2*SUM_W-1:SUM_W] : host_word[SUM_W-1:0];
 
-  assign status_word = {3'd0, result[63:61], status_peak, overrun_count, 2'd0,
-                        overrun_count != 8'd0, loaded, ready, state};
+  assign status_word = {1'b0, status_clipped_b, status_clipped_a, result[63:61], status_peak,
+                        overrun_count, 2'd0, overrun_count != 8'd0, loaded, ready, state};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
