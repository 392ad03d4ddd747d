--- a/rtl/mbist_controller.sv
+++ b/rtl/mbist_controller.sv
@@ -1,9 +1,11 @@
-// Memory BIST of all 23 SRAMs
+// Memory BIST of all 23 SRAMs, one group of macros after another
 //
-// After a reset in BIST mode the controller runs March C- twice over every macro at once, first
-// with all-zero data and then with the 0x55 checkerboard. The 512-word macros set the address
-// range, and the 256-word line buffers are enabled only in its lower half. Each read is compared
-// four cycles after it is issued, and a mismatch anywhere sets mbist_fail until the next reset.
+// After a reset in BIST mode the controller runs March C- twice over each of five groups of
+// macros in turn, first with all-zero data and then with the 0x55 checkerboard. Each group has
+// its own enable, address and data registers, which hold still while another group is tested,
+// so that only one group's macros switch at a time. The 256-word line buffers are enabled only
+// in the lower half of the 512 addresses. Each read is compared four cycles after it is issued,
+// against the macros of its own group, and a mismatch sets mbist_fail until the next reset.
 module mbist_controller (
   input  logic         clk,
   input  logic         rst_n,
@@ -12,23 +14,23 @@
   output logic         mbist_done,
   output logic         mbist_fail,
 
-  output logic         lb_bist_en,
-  output logic         lb_bist_men,
-  output logic         lb_bist_wen,
-  output logic         lb_bist_ren,
-  output logic [7:0]   lb_bist_addr,
-  output logic [31:0]  lb_bist_din,
-  output logic [31:0]  lb_bist_bm,
-  input  logic [191:0] lb_bist_dout,
-
-  output logic         bank_bist_en,
-  output logic         bank_bist_men,
-  output logic         bank_bist_wen,
-  output logic         bank_bist_ren,
-  output logic [8:0]   bank_bist_addr,
-  output logic [31:0]  bank_bist_din,
-  output logic [31:0]  bank_bist_bm,
-  input  logic [511:0] bank_bist_dout,
+  output logic              lb_bist_en,
+  output logic [5:0]        lb_bist_men,
+  output logic [5:0]        lb_bist_wen,
+  output logic [5:0]        lb_bist_ren,
+  output logic [5:0][7:0]   lb_bist_addr,
+  output logic [5:0][31:0]  lb_bist_din,
+  output logic [31:0]       lb_bist_bm,
+  input  logic [191:0]      lb_bist_dout,
+
+  output logic              bank_bist_en,
+  output logic [15:0]       bank_bist_men,
+  output logic [15:0]       bank_bist_wen,
+  output logic [15:0]       bank_bist_ren,
+  output logic [15:0][8:0]  bank_bist_addr,
+  output logic [15:0][31:0] bank_bist_din,
+  output logic [31:0]       bank_bist_bm,
+  input  logic [511:0]      bank_bist_dout,
 
   output logic         af_bist_en,
   output logic         af_a_bist_men,
@@ -54,9 +56,15 @@
     DONE
   } state_t;
 
+  // Groups
+  // Bank b is in group b mod 4, so each of groups 0 to 3 has one bank in every pin channel.
+  // Group 4, the last, holds the anchor queue and all six line buffers and no bank.
+  localparam logic [2:0] LAST_GROUP = 3'd4;
+
   // March position
   // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
   state_t     state;
+  logic [2:0] group;
   logic       pass;
   logic [2:0] element;
   logic [8:0] address;
@@ -84,6 +92,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
+      group <= 3'd0;
       pass <= 1'b0;
       element <= 3'd0;
       address <= 9'd0;
@@ -110,6 +119,11 @@
               pass <= 1'b1;
               element <= 3'd0;
               address <= 9'd0;
+            end else if (group != LAST_GROUP) begin
+              group <= group + 3'd1;
+              pass <= 1'b0;
+              element <= 3'd0;
+              address <= 9'd0;
             end else begin
               state <= DRAIN;
             end
@@ -127,17 +141,15 @@
     end
   end
 
-  // Access registers, which drive the macros' BIST pins directly
+  // Access in flight, for the read and expected-data pipelines
   // The checkerboard puts ones on the even bits, so the data need only two levels.
   logic       bist_enable;
   logic       access_lb;
-  logic       access_all;
-  logic       access_write;
   logic       access_read;
   logic       write_port_b;
-  logic [8:0] access_address;
   logic       data_even;
   logic       data_odd;
+  logic [2:0] access_group;
   logic       running;
 
   assign running = state == RUN;
@@ -146,62 +158,112 @@
     if (!rst_n) begin
       bist_enable <= 1'b0;
       access_lb <= 1'b0;
-      access_all <= 1'b0;
-      access_write <= 1'b0;
       access_read <= 1'b0;
       write_port_b <= 1'b0;
-      access_address <= 9'd0;
       data_even <= 1'b0;
       data_odd <= 1'b0;
+      access_group <= 3'd0;
     end else begin
       bist_enable <= mbist_en;
       access_lb <= running && !address[8];
-      access_all <= running;
-      access_write <= running && !is_read;
       access_read <= running && is_read;
       write_port_b <= pass;
-      access_address <= address;
       data_even <= pass ^ polarity;
       data_odd <= polarity;
+      access_group <= group;
     end
   end
 
+  // Access registers of each group, which drive the macros' BIST pins directly
+  // The address and data of an idle group hold their last value, because the macros draw
+  // current for toggling BIST inputs even while A_BIST_MEN is low.
+  // The line buffers' enable exists for the last group only, which holds all of them. Its
+  // one-entry array keeps the group index in the register name.
+  logic [4:0] active;
+  logic [4:0] group_men;
+  logic       group_lb_men [4:4];
+  logic [4:0] group_wen;
+  logic [4:0] group_ren;
+  logic [8:0] group_address [5];
+  logic [4:0] group_data_even;
+  logic [4:0] group_data_odd;
+
+  assign active = running ? 5'b00001 << group : 5'b00000;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      group_men <= '0;
+      group_lb_men[LAST_GROUP] <= 1'b0;
+      group_wen <= '0;
+      group_ren <= '0;
+      for (int g = 0; g < 5; g++) begin
+        group_address[g] <= 9'd0;
+      end
+      group_data_even <= '0;
+      group_data_odd <= '0;
+    end else begin
+      for (int g = 0; g < 5; g++) begin
+        group_men[g] <= active[g];
+        group_wen[g] <= active[g] && !is_read;
+        group_ren[g] <= active[g] && is_read;
+        if (active[g]) begin
+          group_address[g] <= address;
+          group_data_even[g] <= pass ^ polarity;
+          group_data_odd[g] <= polarity;
+        end
+      end
+      group_lb_men[LAST_GROUP] <= active[LAST_GROUP] && !address[8];
+    end
+  end
+
+  // Line buffers
   assign lb_bist_en = bist_enable;
-  assign lb_bist_men = access_lb;
-  assign lb_bist_wen = access_write;
-  assign lb_bist_ren = access_read;
-  assign lb_bist_addr = access_address[7:0];
-  assign lb_bist_din = {16{data_odd, data_even}};
   assign lb_bist_bm = '1;
 
+  for (genvar i = 0; i < 6; i++) begin : g_lb_pins
+    assign lb_bist_men[i] = group_lb_men[LAST_GROUP];
+    assign lb_bist_wen[i] = group_wen[LAST_GROUP];
+    assign lb_bist_ren[i] = group_ren[LAST_GROUP];
+    assign lb_bist_addr[i] = group_address[LAST_GROUP][7:0];
+    assign lb_bist_din[i] = {16{group_data_odd[LAST_GROUP], group_data_even[LAST_GROUP]}};
+  end
+
+  // Banks
   assign bank_bist_en = bist_enable;
-  assign bank_bist_men = access_all;
-  assign bank_bist_wen = access_write;
-  assign bank_bist_ren = access_read;
-  assign bank_bist_addr = access_address;
-  assign bank_bist_din = {16{data_odd, data_even}};
   assign bank_bist_bm = '1;
 
-  // The first pass writes the two-port memory through port A and the second through port B
+  for (genvar b = 0; b < 16; b++) begin : g_bank_pins
+    assign bank_bist_men[b] = group_men[b % 4];
+    assign bank_bist_wen[b] = group_wen[b % 4];
+    assign bank_bist_ren[b] = group_ren[b % 4];
+    assign bank_bist_addr[b] = group_address[b % 4];
+    assign bank_bist_din[b] = {16{group_data_odd[b % 4], group_data_even[b % 4]}};
+  end
+
+  // Anchor queue
+  // The first pass writes the two-port memory through port A and the second through port B.
   assign af_bist_en = bist_enable;
-  assign af_a_bist_men = access_all;
-  assign af_a_bist_wen = access_write && !write_port_b;
-  assign af_a_bist_ren = access_read;
-  assign af_a_bist_addr = access_address;
-  assign af_a_bist_din = {8{data_odd, data_even}};
+  assign af_a_bist_men = group_men[LAST_GROUP];
+  assign af_a_bist_wen = group_wen[LAST_GROUP] && !write_port_b;
+  assign af_a_bist_ren = group_ren[LAST_GROUP];
+  assign af_a_bist_addr = group_address[LAST_GROUP];
+  assign af_a_bist_din = {8{group_data_odd[LAST_GROUP], group_data_even[LAST_GROUP]}};
   assign af_a_bist_bm = '1;
-  assign af_b_bist_men = access_all;
-  assign af_b_bist_wen = access_write && write_port_b;
-  assign af_b_bist_ren = access_read;
-  assign af_b_bist_addr = access_address;
-  assign af_b_bist_din = {8{data_odd, data_even}};
+  assign af_b_bist_men = group_men[LAST_GROUP];
+  assign af_b_bist_wen = group_wen[LAST_GROUP] && write_port_b;
+  assign af_b_bist_ren = group_ren[LAST_GROUP];
+  assign af_b_bist_addr = group_address[LAST_GROUP];
+  assign af_b_bist_din = {8{group_data_odd[LAST_GROUP], group_data_even[LAST_GROUP]}};
   assign af_b_bist_bm = '1;
 
   // Read data arrive in the cycle after the macros take the access
-  logic read_lb_wait;
-  logic read_all_wait;
-  logic expect_even_wait;
-  logic expect_odd_wait;
+  // Each read carries its group to the compare, because the next group starts while the last
+  // reads of a group are still on their way.
+  logic       read_lb_wait;
+  logic       read_all_wait;
+  logic       expect_even_wait;
+  logic       expect_odd_wait;
+  logic [2:0] read_group_wait;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -209,11 +271,13 @@
       read_all_wait <= 1'b0;
       expect_even_wait <= 1'b0;
       expect_odd_wait <= 1'b0;
+      read_group_wait <= 3'd0;
     end else begin
       read_lb_wait <= access_read && access_lb;
       read_all_wait <= access_read;
       expect_even_wait <= data_even;
       expect_odd_wait <= data_odd;
+      read_group_wait <= access_group;
     end
   end
 
@@ -228,6 +292,7 @@
   logic        read_all_late;
   logic        expect_even_late;
   logic        expect_odd_late;
+  logic [2:0]  read_group_late;
 
   clock_gate u_first_gate (
     .clk        (clk),
@@ -252,11 +317,13 @@
       read_all_late <= 1'b0;
       expect_even_late <= 1'b0;
       expect_odd_late <= 1'b0;
+      read_group_late <= 3'd0;
     end else begin
       read_lb_late <= read_lb_wait;
       read_all_late <= read_all_wait;
       expect_even_late <= expect_even_wait;
       expect_odd_late <= expect_odd_wait;
+      read_group_late <= read_group_wait;
     end
   end
 
@@ -270,6 +337,7 @@
   logic         read_all_check;
   logic         expect_even;
   logic         expect_odd;
+  logic [2:0]   read_group_check;
 
   clock_gate u_capture_gate (
     .clk        (clk),
@@ -298,19 +366,23 @@
       read_all_check <= 1'b0;
       expect_even <= 1'b0;
       expect_odd <= 1'b0;
+      read_group_check <= 3'd0;
     end else begin
       read_lb_check <= read_lb_late;
       read_all_check <= read_all_late;
       expect_even <= expect_even_late;
       expect_odd <= expect_odd_late;
+      read_group_check <= read_group_late;
     end
   end
 
   // Compare, one register per macro before the sticky flag
+  // Every macro is compared on every read, and only the read's own group counts.
   logic [31:0] expected;
   logic [5:0]  lb_mismatch;
   logic [15:0] bank_mismatch;
   logic [1:0]  af_mismatch;
+  logic [2:0]  mismatch_group;
 
   assign expected = {16{expect_odd, expect_even}};
 
@@ -319,7 +391,9 @@
       lb_mismatch <= '0;
       bank_mismatch <= '0;
       af_mismatch <= '0;
+      mismatch_group <= 3'd0;
     end else begin
+      mismatch_group <= read_group_check;
       for (int i = 0; i < 6; i++) begin
         lb_mismatch[i] <= read_lb_check && lb_data[32*i +: 32] != expected;
       end
@@ -331,12 +405,24 @@
     end
   end
 
+  logic [15:0] bank_in_group;
+  logic        last_in_group;
+
+  always_comb begin
+    for (int b = 0; b < 16; b++) begin
+      bank_in_group[b] = 3'(b % 4) == mismatch_group;
+    end
+  end
+
+  assign last_in_group = mismatch_group == LAST_GROUP;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mbist_fail <= 1'b0;
       mbist_done <= 1'b0;
     end else begin
-      mbist_fail <= mbist_fail || lb_mismatch != '0 || bank_mismatch != '0 || af_mismatch != '0;
+      mbist_fail <= mbist_fail || (bank_mismatch & bank_in_group) != '0
+                    || (last_in_group && (lb_mismatch != '0 || af_mismatch != '0));
       mbist_done <= state == DONE;
     end
   end
--- a/rtl/band_buffer.sv
+++ b/rtl/band_buffer.sv
@@ -46,14 +46,14 @@
   input  logic         half_take,
   input  logic         half_release,
 
-  input  logic         bank_bist_en,
-  input  logic         bank_bist_men,
-  input  logic         bank_bist_wen,
-  input  logic         bank_bist_ren,
-  input  logic [8:0]   bank_bist_addr,
-  input  logic [31:0]  bank_bist_din,
-  input  logic [31:0]  bank_bist_bm,
-  output logic [511:0] bank_bist_dout
+  input  logic              bank_bist_en,
+  input  logic [15:0]       bank_bist_men,
+  input  logic [15:0]       bank_bist_wen,
+  input  logic [15:0]       bank_bist_ren,
+  input  logic [15:0][8:0]  bank_bist_addr,
+  input  logic [15:0][31:0] bank_bist_din,
+  input  logic [31:0]       bank_bist_bm,
+  output logic [511:0]      bank_bist_dout
 );
 
   logic [15:0]  store_write;
@@ -128,11 +128,11 @@
       .bm        (bm),
       .dout      (dout[b]),
       .bist_en   (bank_bist_en),
-      .bist_men  (bank_bist_men),
-      .bist_wen  (bank_bist_wen),
-      .bist_ren  (bank_bist_ren),
-      .bist_addr (bank_bist_addr),
-      .bist_din  (bank_bist_din),
+      .bist_men  (bank_bist_men[b]),
+      .bist_wen  (bank_bist_wen[b]),
+      .bist_ren  (bank_bist_ren[b]),
+      .bist_addr (bank_bist_addr[b]),
+      .bist_din  (bank_bist_din[b]),
       .bist_bm   (bank_bist_bm)
     );
   end
--- a/rtl/front_end.sv
+++ b/rtl/front_end.sv
@@ -39,14 +39,14 @@
   output logic [9:0]   front_min_length,
   output logic [9:0]   front_frame_height,
 
-  input  logic         lb_bist_en,
-  input  logic         lb_bist_men,
-  input  logic         lb_bist_wen,
-  input  logic         lb_bist_ren,
-  input  logic [7:0]   lb_bist_addr,
-  input  logic [31:0]  lb_bist_din,
-  input  logic [31:0]  lb_bist_bm,
-  output logic [191:0] lb_bist_dout
+  input  logic             lb_bist_en,
+  input  logic [5:0]       lb_bist_men,
+  input  logic [5:0]       lb_bist_wen,
+  input  logic [5:0]       lb_bist_ren,
+  input  logic [5:0][7:0]  lb_bist_addr,
+  input  logic [5:0][31:0] lb_bist_din,
+  input  logic [31:0]      lb_bist_bm,
+  output logic [191:0]     lb_bist_dout
 );
 
   // Columns of a step and the lags of the two filters
@@ -311,11 +311,11 @@
       .bm        ('1),
       .dout      (raw_dout[b]),
       .bist_en   (lb_bist_en),
-      .bist_men  (lb_bist_men),
-      .bist_wen  (lb_bist_wen),
-      .bist_ren  (lb_bist_ren),
-      .bist_addr (lb_bist_addr),
-      .bist_din  (lb_bist_din),
+      .bist_men  (lb_bist_men[b]),
+      .bist_wen  (lb_bist_wen[b]),
+      .bist_ren  (lb_bist_ren[b]),
+      .bist_addr (lb_bist_addr[b]),
+      .bist_din  (lb_bist_din[b]),
       .bist_bm   (lb_bist_bm)
     );
   end
@@ -430,11 +430,11 @@
       .bm        ('1),
       .dout      (smooth_dout[b]),
       .bist_en   (lb_bist_en),
-      .bist_men  (lb_bist_men),
-      .bist_wen  (lb_bist_wen),
-      .bist_ren  (lb_bist_ren),
-      .bist_addr (lb_bist_addr),
-      .bist_din  (lb_bist_din),
+      .bist_men  (lb_bist_men[4 + b]),
+      .bist_wen  (lb_bist_wen[4 + b]),
+      .bist_ren  (lb_bist_ren[4 + b]),
+      .bist_addr (lb_bist_addr[4 + b]),
+      .bist_din  (lb_bist_din[4 + b]),
       .bist_bm   (lb_bist_bm)
     );
   end
--- a/rtl/truss_lse.sv
+++ b/rtl/truss_lse.sv
@@ -128,14 +128,14 @@
   logic [9:0]   front_min_length;
   logic [9:0]   front_frame_height;
 
-  logic         lb_bist_en;
-  logic         lb_bist_men;
-  logic         lb_bist_wen;
-  logic         lb_bist_ren;
-  logic [7:0]   lb_bist_addr;
-  logic [31:0]  lb_bist_din;
-  logic [31:0]  lb_bist_bm;
-  logic [191:0] lb_bist_dout;
+  logic             lb_bist_en;
+  logic [5:0]       lb_bist_men;
+  logic [5:0]       lb_bist_wen;
+  logic [5:0]       lb_bist_ren;
+  logic [5:0][7:0]  lb_bist_addr;
+  logic [5:0][31:0] lb_bist_din;
+  logic [31:0]      lb_bist_bm;
+  logic [191:0]     lb_bist_dout;
 
   front_end u_front (
     .clk                    (clk_core),
@@ -197,14 +197,14 @@
   logic         half_take;
   logic         half_release;
 
-  logic         bank_bist_en;
-  logic         bank_bist_men;
-  logic         bank_bist_wen;
-  logic         bank_bist_ren;
-  logic [8:0]   bank_bist_addr;
-  logic [31:0]  bank_bist_din;
-  logic [31:0]  bank_bist_bm;
-  logic [511:0] bank_bist_dout;
+  logic              bank_bist_en;
+  logic [15:0]       bank_bist_men;
+  logic [15:0]       bank_bist_wen;
+  logic [15:0]       bank_bist_ren;
+  logic [15:0][8:0]  bank_bist_addr;
+  logic [15:0][31:0] bank_bist_din;
+  logic [31:0]       bank_bist_bm;
+  logic [511:0]      bank_bist_dout;
 
   band_buffer u_band (
     .clk                    (clk_core),
