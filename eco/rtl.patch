--- a/rtl/psync.sv
+++ b/rtl/psync.sv
@@ -356,6 +356,7 @@
     .res_timing_valid (res_timing_valid),
     .res_timing       (res_timing),
     .result_offset    (result_offset),
+    .result_lock      (result_lock),
     .loop_enable      (loop_enable),
     .frame_kp_f       (frame_kp_f),
     .frame_ki_f       (frame_ki_f),
--- a/rtl/psync_loop.sv
+++ b/rtl/psync_loop.sv
@@ -12,6 +12,7 @@
   input  logic        res_timing_valid,
   input  logic [15:0] res_timing,
   input  logic [7:0]  result_offset,
+  input  logic        result_lock,
   input  logic        loop_enable,
   input  logic [3:0]  frame_kp_f,
   input  logic [3:0]  frame_ki_f,
@@ -36,6 +37,7 @@
   logic signed [15:0] time_error;
 
   logic loop_gate_enable;
+  logic loop_step;
   logic state_clk;
 
   function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
@@ -57,9 +59,9 @@
   assign freq_output_next   = saturate(26'(signed'(freq_corr)) + 26'(freq_error >>> frame_kp_f) + 26'(freq_integral_next));
   assign time_output_next   = saturate(26'(signed'(time_corr)) + 26'(time_error >>> frame_kp_t) + 26'(time_integral_next));
 
-  // Step pulses. The clock gate enable is kept as a single flop output
-  // because a metal change will AND it with the lock flag ahead of both the
-  // gate and corr_update.
+  // Step pulses. A frame without lock holds the filter state and sends no
+  // correction. The lock flag is on an ungated clock and was loaded with the
+  // frame's offset, so it is the current frame's flag when the step comes.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       loop_done        <= 1'b0;
@@ -68,13 +70,15 @@
     end else begin
       loop_done        <= res_timing_valid;
       loop_gate_enable <= res_timing_valid & loop_enable;
-      corr_update      <= loop_gate_enable;
+      corr_update      <= loop_step;
     end
   end
 
+  assign loop_step = loop_gate_enable & result_lock;
+
   psync_clock_gate u_state_gate (
     .clk         (clk),
-    .enable      (loop_gate_enable),
+    .enable      (loop_step),
     .test_enable (scan_en),
     .gated_clk   (state_clk)
   );
--- a/rtl/psync_store.sv
+++ b/rtl/psync_store.sv
@@ -34,6 +34,7 @@
 
   localparam logic [12:0] GROUP_STEP = 13'(LANES / 4);
   localparam logic [14:0] DC_INDEX   = 15'd14336;
+  localparam logic [12:0] DC_WORD    = 13'd3584;
   localparam logic [14:0] LANE_SPAN  = 15'(LANES - 1);
 
   logic [4:0]  remainder;
@@ -60,7 +61,8 @@
   logic [3:0]  flag_last;
   logic [3:0]  flag_final;
 
-  // write port and capture end
+  // Write port and capture end. The DC product, slot 0 of word 3584, is
+  // written as zero because the tuner leaves a spur on the DC carrier.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bus_write        <= 1'b0;
@@ -68,7 +70,8 @@
       capture_complete <= 1'b0;
     end else begin
       bus_write        <= wr_valid;
-      bus_data         <= wr_data;
+      bus_data[63:16]  <= wr_data[63:16];
+      bus_data[15:0]   <= (wr_index == DC_WORD) ? 16'd0 : wr_data[15:0];
       capture_complete <= wr_valid & (wr_index == 13'd7167);
     end
   end
