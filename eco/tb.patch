diff -ruN a/tb/psync_bind_b0.sv b/tb/psync_bind_b0.sv
--- a/tb/psync_bind_b0.sv
+++ b/tb/psync_bind_b0.sv
@@ -0,0 +1,106 @@
+// B0 assertions bound into psync and its banks
+
+`timescale 1ns/1ps
+
+// words as each bank writes them into its macro
+module psync_bank_b0_checks (
+  input logic        clk,
+  input logic        rst_n,
+  input logic [3:0]  bank,
+  input logic        select,
+  input logic        write,
+  input logic [8:0]  addr,
+  input logic [63:0] din
+);
+
+  import psync_tb_pkg::*;
+
+  int          word;
+  logic [63:0] expected;
+
+  always @(posedge clk) begin
+    if (rst_n && select && write && store_image_valid) begin
+      word = 512 * bank + addr;
+      expected = store_image[word];
+      if (word == DC_WORD) expected[15:0] = 16'd0;
+      b0_bank_words++;
+      bank_word: assert (din == expected)
+        else $error("bank %0d address %0d (word %0d) written 0x%016h, expected 0x%016h", bank,
+                    addr, word, din, expected);
+      if (word == DC_WORD && dc_product != 16'd0) begin
+        b0_dc_nulls++;
+        b0_dc_dx_nulled[image_dx] = 1'b1;
+      end
+    end
+  end
+
+endmodule
+
+// loop filter state and corrections against the lock flag
+module psync_loop_b0_checks (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        res_timing_valid,
+  input logic        loop_enable,
+  input logic        result_lock,
+  input logic        corr_update,
+  input logic [23:0] freq_corr,
+  input logic [23:0] time_corr,
+  input logic [23:0] freq_integral,
+  input logic [23:0] time_integral
+);
+
+  logic        step;
+  logic [95:0] state;
+
+  assign state = {freq_corr, time_corr, freq_integral, time_integral};
+
+  // loop step, the cycle after res_timing_valid
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) step <= 1'b0;
+    else        step <= res_timing_valid & loop_enable;
+  end
+
+  state_held: assert property (@(posedge clk) disable iff (!rst_n)
+      !(step && result_lock) |=> $stable(state))
+    else $error("loop state changed outside a loop step with lock");
+
+  update_with_lock: assert property (@(posedge clk) disable iff (!rst_n)
+      corr_update |-> $past(step && result_lock))
+    else $error("corr_update without a loop step with lock");
+
+  update_per_step: assert property (@(posedge clk) disable iff (!rst_n)
+      step && result_lock |=> corr_update)
+    else $error("no corr_update after a loop step with lock");
+
+  always @(posedge clk) begin
+    if (rst_n && step) begin
+      if (result_lock) psync_tb_pkg::b0_steps_taken++;
+      else             psync_tb_pkg::b0_steps_held++;
+    end
+  end
+
+endmodule
+
+bind psync_bank psync_bank_b0_checks u_bank_b0_checks (
+  .clk    (clk),
+  .rst_n  (rst_n),
+  .bank   (BANK),
+  .select (select),
+  .write  (write),
+  .addr   (addr),
+  .din    (din)
+);
+
+bind psync psync_loop_b0_checks u_loop_b0_checks (
+  .clk              (clk_core),
+  .rst_n            (rst_n),
+  .res_timing_valid (res_timing_valid),
+  .loop_enable      (loop_enable),
+  .result_lock      (result_lock),
+  .corr_update      (corr_update),
+  .freq_corr        (freq_corr),
+  .time_corr        (time_corr),
+  .freq_integral    (u_loop.freq_integral),
+  .time_integral    (u_loop.time_integral)
+);
diff -ruN a/tb/psync_tb.sv b/tb/psync_tb.sv
--- a/tb/psync_tb.sv
+++ b/tb/psync_tb.sv
@@ -490,7 +490,7 @@
     int zero_a_f, zero_y_f, zero_a_t, zero_y_t;
     pair_t pair;
     frames_searched++;
-    if (!shadow_control[1]) return;
+    if (!shadow_control[1] || !current.result.lock) return;
     error_f = 256 * current.result.o_star;
     error_t = current.result.timing;
     loop_channel(loop_a_f, loop_y_f, error_f, current.gains[7:4], current.gains[11:8],
@@ -992,7 +992,7 @@
 
   task automatic load_expected(string name);
     for (int i = 0; i < 22; i++) expected_raw[i] = 32'hxxxxxxxx;
-    $readmemh({case_dir, "exp_", name, ".hex"}, expected_raw);
+    $readmemh({case_dir, "b0_exp_", name, ".hex"}, expected_raw);
     for (int i = 0; i < 22; i++)
       if ($isunknown(expected_raw[i])) fail($sformatf("%s: expected file short", name));
   endtask
@@ -1159,6 +1159,7 @@
   endtask
 
   `include "psync_tb_tests.svh"
+  `include "psync_tb_b0.svh"
 
   // -------------------------------------------------------------------------
   // main
@@ -1258,7 +1259,8 @@
     join_none
 
     start_up();
-    run_test(test_name);
+    if (test_name == "b0") test_b0();
+    else run_test(test_name);
     core_cycles(100);
     finished = 1'b1;
     summary();
diff -ruN a/tb/psync_tb_b0.svh b/tb/psync_tb_b0.svh
--- a/tb/psync_tb_b0.svh
+++ b/tb/psync_tb_b0.svh
@@ -0,0 +1,97 @@
+// B0 run of psync_tb
+
+  // The products again with the DC product as formed, to show that the frame
+  // would end otherwise on A0.
+  function automatic search_result_t a0_reference(frame_t frame);
+    search_result_t result;
+    psync_tb_pkg::product_i[DC_INDEX] = sign_extend(32'(psync_tb_pkg::dc_product[7:0]), 8);
+    psync_tb_pkg::product_q[DC_INDEX] = sign_extend(32'(psync_tb_pkg::dc_product[15:8]), 8);
+    result = reference(frame);
+    psync_tb_pkg::product_i[DC_INDEX] = 0;
+    psync_tb_pkg::product_q[DC_INDEX] = 0;
+    return result;
+  endfunction
+
+  // one frame of the DC symbol, with the loop and the corrections it must leave
+  task automatic b0_frame(string case_name, int frame_number);
+    string name;
+    search_result_t a0;
+    int pulses;
+    int y_f;
+    logic [23:0] shown_f, shown_t;
+    name = $sformatf("%s frame %0d", case_name, frame_number);
+    load_expected($sformatf("%s_%0d", case_name, frame_number));
+    configure_case(0);
+    y_f = loop_y_f;
+    shown_f = fe_shown_f;
+    shown_t = fe_shown_t;
+    pulses = fe_pulses;
+
+    arm_case(case_name, frame_number, 1'b1);
+    a0 = a0_reference(frame_queue[0]);
+    $display("%s: Dx %0d, DC product 0x%04h, o* %0d M %0d lock %0d, with the DC product o* %0d M %0d",
+             name, frame_queue[0].dx, psync_tb_pkg::dc_product, frame_queue[0].result.o_star,
+             frame_queue[0].result.peak, frame_queue[0].result.lock, a0.o_star, a0.peak);
+    check(psync_tb_pkg::dc_product != 16'd0, {name, ": DC product 0, nothing to clear"});
+    check(a0.o_star != frame_queue[0].result.o_star, {name, ": the DC product gives the same o*"});
+    core_cycles(6);
+    stream(0, BEATS - 1, 1'b1);
+    wait_frame_end(name);
+    check_frame_registers(name);
+
+    $display("%s: FREQ_CORR %0d, TIME_CORR %0d, %0d correction transfers", name, loop_y_f,
+             loop_y_t, fe_pulses - pulses);
+    if (current.result.lock) begin
+      check(fe_pulses == pulses + 1, {name, ": no correction transfer for a locked frame"});
+      check(loop_y_f != y_f, {name, ": locked frame leaves FREQ_CORR as it was"});
+    end else begin
+      check(fe_pulses == pulses, {name, ": correction transfer for a frame without lock"});
+      check(fe_shown_f == shown_f && fe_shown_t == shown_t,
+            {name, ": front-end corrections changed by a frame without lock"});
+    end
+  endtask
+
+  // DC product cleared at Dx 3, 8 and 32, loop held on every frame without
+  // lock, also on the cleared loop after a core reset
+  task automatic test_b0();
+    int writes;
+    cycle_limit = 400000;
+    writes = psync_tb_pkg::store_writes;
+    psync_tb_pkg::b0_bank_words = 0;
+    psync_tb_pkg::b0_dc_nulls = 0;
+    psync_tb_pkg::b0_dc_dx_nulled = '0;
+    psync_tb_pkg::b0_steps_taken = 0;
+    psync_tb_pkg::b0_steps_held = 0;
+
+    // The DC table takes the image slot of Z3, which this run does not use.
+    $readmemh({case_dir, "b0_table_dc.hex"}, file_table);
+    table_image[CONTENT_Z3] = file_table;
+    $readmemh({case_dir, "b0_sym_dc.hex"}, psync_tb_pkg::symbol);
+    table_load(0, CONTENT_Z3);
+    for (int frame = 0; frame < 5; frame++) b0_frame("dc", frame);
+
+    lock_may_clear = 1'b1;
+    core_reset_pulse(3);
+    core_cycles(4);
+    lock_may_clear = 1'b0;
+    table_load(0, CONTENT_Z3);
+    for (int frame = 0; frame < 4; frame++) b0_frame("dc_reset", frame);
+
+    // Without the bound checkers, which count store_writes, only the ports
+    // are checked, and the run says so.
+    if (psync_tb_pkg::store_writes == writes) begin
+      $display("B0 bound checks: none bound, results and registers checked at the ports only");
+    end else begin
+      $display("B0 bound checks: %0d bank words, DC product cleared %0d times (Dx mask 0x%09h), %0d loop steps with lock, %0d without",
+               psync_tb_pkg::b0_bank_words, psync_tb_pkg::b0_dc_nulls,
+               psync_tb_pkg::b0_dc_dx_nulled, psync_tb_pkg::b0_steps_taken,
+               psync_tb_pkg::b0_steps_held);
+      check(psync_tb_pkg::b0_bank_words == psync_tb_pkg::store_writes - writes,
+            $sformatf("%0d bank writes checked for %0d store words",
+                      psync_tb_pkg::b0_bank_words, psync_tb_pkg::store_writes - writes));
+      check(psync_tb_pkg::b0_dc_dx_nulled[3] && psync_tb_pkg::b0_dc_dx_nulled[8]
+            && psync_tb_pkg::b0_dc_dx_nulled[32], "DC product not seen cleared at Dx 3, 8 and 32");
+      check(psync_tb_pkg::b0_steps_taken == 6 && psync_tb_pkg::b0_steps_held == 3,
+            "bound loop checker did not see 6 steps with lock and 3 without");
+    end
+  endtask
diff -ruN a/tb/psync_tb_pkg.sv b/tb/psync_tb_pkg.sv
--- a/tb/psync_tb_pkg.sv
+++ b/tb/psync_tb_pkg.sv
@@ -100,8 +100,19 @@
     dc_product = {8'(quantize(longint'(q1) * i2 - longint'(i1) * q2, shift)),
                   8'(quantize(longint'(i1) * i2 + longint'(q1) * q2, shift))};
     image_dx   = dx;
+    // B0 clears the DC product at the bank write. The image keeps it as
+    // formed, because psync_diff still delivers it, and the search sees zero.
+    product_i[DC_INDEX] = 0;
+    product_q[DC_INDEX] = 0;
   endfunction
 
+  // counts kept by the B0 checkers
+  int        b0_bank_words;
+  int        b0_dc_nulls;
+  bit [32:0] b0_dc_dx_nulled;
+  int        b0_steps_taken;
+  int        b0_steps_held;
+
   function automatic int cordic_angle(longint x_in, longint y_in);
     longint x, y, x_next, y_next;
     int z;
