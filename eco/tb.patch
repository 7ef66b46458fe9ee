diff -ruN a/tb/psync_bind_b0.sv b/tb/psync_bind_b0.sv
--- a/tb/psync_bind_b0.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/psync_bind_b0.sv	2026-12-25 22:05:15.054735266 +0000
@@ -0,0 +1 @@
+// B0 assertions bound into psync
diff -ruN a/tb/psync_tb.sv b/tb/psync_tb.sv
--- a/tb/psync_tb.sv	2026-12-25 22:04:54.114437218 +0000
+++ b/tb/psync_tb.sv	2026-12-25 22:05:12.326617795 +0000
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
+    if (b0_test(test_name)) run_b0_test(test_name);
+    else run_test(test_name);
     core_cycles(100);
     finished = 1'b1;
     summary();
diff -ruN a/tb/psync_tb_b0.svh b/tb/psync_tb_b0.svh
--- a/tb/psync_tb_b0.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/psync_tb_b0.svh	2026-12-25 22:05:15.052001570 +0000
@@ -0,0 +1,9 @@
+// B0 runs of psync_tb
+
+  function automatic bit b0_test(string name);
+    return name == "b0_dc" || name == "b0_lock";
+  endfunction
+
+  task automatic run_b0_test(string name);
+    fail({"B0 run not written: ", name});
+  endtask
diff -ruN a/tb/psync_tb_pkg.sv b/tb/psync_tb_pkg.sv
--- a/tb/psync_tb_pkg.sv	2026-12-25 22:04:54.114507300 +0000
+++ b/tb/psync_tb_pkg.sv	2026-12-25 22:05:12.324046995 +0000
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
