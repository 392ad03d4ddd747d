--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -23,6 +23,14 @@
 # Register paths between the clocks keep the bound of one core period, as in every mode
 set_max_delay 7.692 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_pix]
 set_max_delay 7.692 -ignore_clock_latency -from [all_registers -clock clk_pix] -to [get_clocks clk_core]
-# and no hold relation, since the two clocks are timed as unrelated there
-set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_pix]
-set_false_path -hold -from [all_registers -clock clk_pix] -to [get_clocks clk_core]
+
+# Hold between the clocks
+# Both pins take the tester's one clock, but the clk_core tree is about 1.6 ns (slow) and
+# 0.7 ns (fast) longer than the clk_pix tree, so a clk_pix register that feeds a clk_core
+# register changes before that register captures. The tester masks the captures of those
+# registers, which the Truss-LSE interface specification (Scan test) lists, so their hold from
+# clk_pix is not timed. Every other hold between the clocks is timed, clk_core into clk_pix too.
+set_false_path -hold -from [all_registers -clock clk_pix] -to [get_cells {
+    u_frame.cfg_* u_frame.pix_data* u_frame.run_count* u_frame.in_frame* u_frame.line* u_frame.column*
+    u_pix_fifo.g_wr_sync*.u_sync.stage1* u_pix_fifo.u_stop_sync.stage1*
+}]
