diff --git a/rtl/pix_fifo.sv b/rtl/pix_fifo.sv
index 7fc3f43..8200779 100644
--- a/rtl/pix_fifo.sv
+++ b/rtl/pix_fifo.sv
@@ -1,9 +1,10 @@
 // Pixel FIFO from clk_pix to clk_core, 16 beats of {tuser, tlast, tdata}.
-// Both pointers live in Gray code and only ever step by one, and the FIFO is
-// emptied by the read side stepping up to the write pointer while the write
-// side is stopped. Pointers, storage and the synchronizers between the sides
-// are reset only when both domains are, so the handshake keeps going while
-// either side alone is held in reset.
+// Both pointers live in Gray code and only ever step by one. After a pixel
+// reset the read side empties the FIFO by stepping up to the write pointer,
+// while a core reset keeps every beat for the core to take after its release.
+// Pointers, storage and the synchronizers between the sides are reset only
+// when both domains are, so the handshake keeps going while either side alone
+// is held in reset.
 module pix_fifo (
   input  logic       clk_pix,
   input  logic       rst_pix_n,
@@ -42,10 +43,12 @@ module pix_fifo (
   logic [4:0] wr_gray_seen;
   logic       pix_stop_seen;
   logic       pix_stop_settled;
+  logic       pix_run_seen;
   logic       core_go;
   logic       not_empty;
   logic       drain;
   logic       step;
+  logic       restart;
 
   function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
     logic [4:0] bin;
@@ -104,14 +107,15 @@ module pix_fifo (
 
   // Write side control
   // pix_stop rises one cycle after s_pix_tready has fallen, so the last write
-  // pointer step always reaches the core ahead of it.
+  // pointer step always reaches the core ahead of it. Memory BIST reaches
+  // s_pix_tready only through the core's go.
   always_ff @(posedge clk_pix or negedge rst_pix_n) begin
     if (!rst_pix_n) begin
       pix_stop <= 1'b1;
       s_pix_tready <= 1'b0;
     end else begin
       pix_stop <= !core_go_seen & (pix_stop | !s_pix_tready);
-      s_pix_tready <= core_go_seen & !pix_stop & !mbist_en & !full_next;
+      s_pix_tready <= core_go_seen & !pix_stop & !full_next;
     end
   end
 
@@ -143,9 +147,19 @@ module pix_fifo (
     end
   end
 
+  // Pixel domain out of reset, as the core sees it
+  sync_cell #(.RESET_VALUE(1'b0)) u_run_sync (
+    .clk   (clk_core),
+    .rst_n (keep_rst_n),
+    .d     (rst_pix_n),
+    .q     (pix_run_seen)
+  );
+
+  // Only words written before a pixel reset are drained. The minimum reset
+  // length lets the drain end before the pixel side can write again.
   assign not_empty = rd_gray != wr_gray_seen;
   assign rd_valid = !pix_reset_seen & not_empty;
-  assign drain = !core_go & not_empty;
+  assign drain = pix_reset_seen & !pix_run_seen & not_empty;
   assign step = (rd_valid & rd_ready) | drain;
   assign rd_bin_next = rd_bin + 5'd1;
   assign rd_data = slots[rd_bin[3:0]];
@@ -160,18 +174,23 @@ module pix_fifo (
 
   // Read side control
   // States by {core_go, pix_reset_seen}: flush 0x, wait 11, run 10. The core
-  // gives the go only once the write side has stopped and every beat written
-  // before the stop has been drained.
+  // gives the go once the write side has stopped and, while the pixel side is
+  // in reset, every beat written before the stop has been drained. With the
+  // pixel side running, which is the case after a core reset alone, it reads
+  // the kept beats at once, and only a stop with the pixel side in reset ends
+  // the run. In memory BIST it gives no go, so the write side stays stopped.
+  assign restart = pix_stop_seen & pix_stop_settled & !mbist_en;
+
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       core_go <= 1'b0;
       pix_reset_seen <= 1'b1;
     end else if (!core_go) begin
-      pix_reset_seen <= 1'b1;
-      core_go <= pix_stop_seen & pix_stop_settled & !not_empty;
+      core_go <= restart & (pix_run_seen | !not_empty);
+      pix_reset_seen <= !(restart & pix_run_seen);
     end else if (pix_reset_seen) begin
       pix_reset_seen <= pix_stop_seen;
-    end else if (pix_stop_seen) begin
+    end else if (pix_stop_seen & !pix_run_seen) begin
       core_go <= 1'b0;
       pix_reset_seen <= 1'b1;
     end
