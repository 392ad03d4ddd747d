--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -2,5 +2,27 @@
 set core_period 40.0
 set pix_period 40.0
 set scan_budget 10.0
-set mode_case {test_mode 1 scan_en 1 mbist_en 0}
+set mode_case {test_mode 1 mbist_en 0}
 source constraints/common.tcl
+
+# Scan enable
+# scan_en is free in this mode, so that it times shift, the capture cycle and the edges of
+# scan_en between them: to every SE pin, to the clock gates' TE pins and to the gates that hold
+# the SRAM enables low, with the SRAM input checks that the enables switch on. It gets the scan
+# ports' budget.
+set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
+set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
+
+# Clock crossings
+# In shift both clock pins take the tester's one shift clock, so scan_en, timed against
+# clk_core, is timed into the clk_pix registers as well, at setup and hold. The pixel FIFO's
+# bound of one core period then covers only the paths that registers launch, because from the
+# port it would hold the 10 ns budget to 7.692 ns.
+unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_pix]
+unset_path_exceptions -from [get_clocks clk_pix] -to [get_clocks clk_core]
+# Register paths between the clocks keep the bound of one core period, as in every mode
+set_max_delay 7.692 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_pix]
+set_max_delay 7.692 -ignore_clock_latency -from [all_registers -clock clk_pix] -to [get_clocks clk_core]
+# and no hold relation, since the two clocks are timed as unrelated there
+set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_pix]
+set_false_path -hold -from [all_registers -clock clk_pix] -to [get_clocks clk_core]
