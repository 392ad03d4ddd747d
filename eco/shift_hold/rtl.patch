--- a/rtl/anchor_fifo.sv
+++ b/rtl/anchor_fifo.sv
@@ -125,7 +125,8 @@
     .b_bist_ren  (b_bist_ren),
     .b_bist_addr (b_bist_addr),
     .b_bist_din  (b_bist_din),
-    .b_bist_bm   (b_bist_bm)
+    .b_bist_bm   (b_bist_bm),
+    .scan_en     (test_enable)
   );
 
   assign a_bist_dout = a_dout;
--- a/rtl/band_buffer.sv
+++ b/rtl/band_buffer.sv
@@ -9,6 +9,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         entry_valid,
   output logic         entry_ready,
@@ -133,7 +134,8 @@
       .bist_ren  (bank_bist_ren[b]),
       .bist_addr (bank_bist_addr[b]),
       .bist_din  (bank_bist_din[b]),
-      .bist_bm   (bank_bist_bm)
+      .bist_bm   (bank_bist_bm),
+      .scan_en   (scan_en)
     );
   end
 
--- a/rtl/front_end.sv
+++ b/rtl/front_end.sv
@@ -316,7 +316,8 @@
       .bist_ren  (lb_bist_ren[b]),
       .bist_addr (lb_bist_addr[b]),
       .bist_din  (lb_bist_din[b]),
-      .bist_bm   (lb_bist_bm)
+      .bist_bm   (lb_bist_bm),
+      .scan_en   (test_enable)
     );
   end
 
@@ -435,7 +436,8 @@
       .bist_ren  (lb_bist_ren[4 + b]),
       .bist_addr (lb_bist_addr[4 + b]),
       .bist_din  (lb_bist_din[4 + b]),
-      .bist_bm   (lb_bist_bm)
+      .bist_bm   (lb_bist_bm),
+      .scan_en   (test_enable)
     );
   end
 
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -14,13 +14,20 @@
   input  logic        bist_ren,
   input  logic [7:0]  bist_addr,
   input  logic [31:0] bist_din,
-  input  logic [31:0] bist_bm
+  input  logic [31:0] bist_bm,
+  input  logic        scan_en
 );
 
+  // While scan_en is high both memory enables are held low, so that shifted data
+  // neither reads nor writes the macro; its outputs keep their last read.
+  logic men_held, bist_men_held;
+  assign men_held = men & !scan_en;
+  assign bist_men_held = bist_men & !scan_en;
+
   // Both clock pins share one net because the Liberty times A_DOUT from A_CLK only.
   RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
     .A_CLK(clk),
-    .A_MEN(men),
+    .A_MEN(men_held),
     .A_WEN(wen),
     .A_REN(ren),
     .A_ADDR(addr),
@@ -30,7 +37,7 @@
     .A_BM(bm),
     .A_BIST_CLK(clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
+    .A_BIST_MEN(bist_men_held),
     .A_BIST_WEN(bist_wen),
     .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist_addr),
--- a/rtl/sram_2p_512x16.sv
+++ b/rtl/sram_2p_512x16.sv
@@ -27,13 +27,22 @@
   input  logic        b_bist_ren,
   input  logic [8:0]  b_bist_addr,
   input  logic [15:0] b_bist_din,
-  input  logic [15:0] b_bist_bm
+  input  logic [15:0] b_bist_bm,
+  input  logic        scan_en
 );
 
+  // While scan_en is high every memory enable is held low, so that shifted data
+  // neither reads nor writes the macro; its outputs keep their last read.
+  logic a_men_held, a_bist_men_held, b_men_held, b_bist_men_held;
+  assign a_men_held = a_men & !scan_en;
+  assign a_bist_men_held = a_bist_men & !scan_en;
+  assign b_men_held = b_men & !scan_en;
+  assign b_bist_men_held = b_bist_men & !scan_en;
+
   // All four clock pins share one net because the Liberty times the read data from the port clocks only.
   RM_IHPSG13_2P_512x16_c2_bm_bist u_ram (
     .A_CLK(clk),
-    .A_MEN(a_men),
+    .A_MEN(a_men_held),
     .A_WEN(a_wen),
     .A_REN(a_ren),
     .A_ADDR(a_addr),
@@ -43,14 +52,14 @@
     .A_BM(a_bm),
     .A_BIST_CLK(clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(a_bist_men),
+    .A_BIST_MEN(a_bist_men_held),
     .A_BIST_WEN(a_bist_wen),
     .A_BIST_REN(a_bist_ren),
     .A_BIST_ADDR(a_bist_addr),
     .A_BIST_DIN(a_bist_din),
     .A_BIST_BM(a_bist_bm),
     .B_CLK(clk),
-    .B_MEN(b_men),
+    .B_MEN(b_men_held),
     .B_WEN(b_wen),
     .B_REN(b_ren),
     .B_ADDR(b_addr),
@@ -60,7 +69,7 @@
     .B_BM(b_bm),
     .B_BIST_CLK(clk),
     .B_BIST_EN(bist_en),
-    .B_BIST_MEN(b_bist_men),
+    .B_BIST_MEN(b_bist_men_held),
     .B_BIST_WEN(b_bist_wen),
     .B_BIST_REN(b_bist_ren),
     .B_BIST_ADDR(b_bist_addr),
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -14,13 +14,20 @@
   input  logic        bist_ren,
   input  logic [8:0]  bist_addr,
   input  logic [31:0] bist_din,
-  input  logic [31:0] bist_bm
+  input  logic [31:0] bist_bm,
+  input  logic        scan_en
 );
 
+  // While scan_en is high both memory enables are held low, so that shifted data
+  // neither reads nor writes the macro; its outputs keep their last read.
+  logic men_held, bist_men_held;
+  assign men_held = men & !scan_en;
+  assign bist_men_held = bist_men & !scan_en;
+
   // Both clock pins share one net because the Liberty times A_DOUT from A_CLK only.
   RM_IHPSG13_1P_512x32_c2_bm_bist u_ram (
     .A_CLK(clk),
-    .A_MEN(men),
+    .A_MEN(men_held),
     .A_WEN(wen),
     .A_REN(ren),
     .A_ADDR(addr),
@@ -30,7 +37,7 @@
     .A_BM(bm),
     .A_BIST_CLK(clk),
     .A_BIST_EN(bist_en),
-    .A_BIST_MEN(bist_men),
+    .A_BIST_MEN(bist_men_held),
     .A_BIST_WEN(bist_wen),
     .A_BIST_REN(bist_ren),
     .A_BIST_ADDR(bist_addr),
--- a/rtl/truss_lse.sv
+++ b/rtl/truss_lse.sv
@@ -209,6 +209,7 @@
   band_buffer u_band (
     .clk                    (clk_core),
     .rst_n                  (rst_core_sync_n),
+    .scan_en                (scan_en),
     .entry_valid            (entry_valid),
     .entry_ready            (entry_ready),
     .entry_x                (entry_x),
