diff --git a/tb/README.rst b/tb/README.rst
index 139df8d..c84e98f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -84,8 +84,8 @@ The times are Verilator wall-clock times on the RTL with the simulated time in p
      - 5.8 s (954 us)
    * - ``+test=mbist``
      - small
-     - ``mbist_en`` high from time zero. ``mbist_done`` must rise no sooner than 10,240 cycles after the release (March C- on 512 words, twice) and within 40,960, with ``mbist_fail`` low. ``s_pix_tready`` and ``m_seg_tvalid`` stay low although beats are offered.
-     - 0.4 s (80 us)
+     - ``mbist_en`` high from time zero. ``mbist_done`` must rise exactly 40,970 cycles after the release (March C- on 512 words, twice, in each of four groups), with ``mbist_fail`` low throughout, also at the changes of group. ``s_pix_tready`` and ``m_seg_tvalid`` stay low although beats are offered. Prints ``FIGURE bist_groupG_start_ns`` and ``bist_groupG_end_ns`` for G = 0 to 3, the times of the edges at which group G takes its first and last access (counts 5 + 10,240 G and 10,244 + 10,240 G after the release), so that power can be judged per group.
+     - 0.7 s (316 us), from a Verilator run outside the bench check
 
 Every run also prints ``FIGURE lanes`` from ``truss_pkg::LANES``. The expected words depend on it, so the cases must be written again when it changes.
 
@@ -114,4 +114,4 @@ The mutant check runs these twelve runs and the port-level benches of tests/unit
 Not checked
 -----------
 
-The words and counts of a frame cut by a reset are not compared, because which of its halves are walked depends on timing. Scan shift is not run here. The random start state of the power-up reset is whatever the simulator gives. The kit's SRAM models never fail, so the mbist run shows that good memories pass. A memory with a stuck cell is tested by the BIST bench at the ports in tests/unit.
+The words and counts of a frame cut by a reset are not compared, because which of its halves are walked depends on timing. Scan shift is not run here. The random start state of the power-up reset is whatever the simulator gives. The kit's SRAM models never fail, so the mbist run shows that good memories pass. A memory with a stuck cell is tested by the BIST bench at the ports in tests/unit. The bench cannot see the SRAM pins, so the group windows that it prints follow from the cycle count alone. The BIST bench in tests/unit checks them against the accesses at every macro's pins.
diff --git a/tb/truss_lse_tb.sv b/tb/truss_lse_tb.sv
index ea03d16..0d92021 100644
--- a/tb/truss_lse_tb.sv
+++ b/tb/truss_lse_tb.sv
@@ -15,6 +15,10 @@ module truss_lse_tb;
   localparam logic [63:0] WORD_END = 64'hffff_ffff_ffff_ffff;
   localparam logic [63:0] ZERO_TRAILER = 64'h8001_0000_0000_0000;
   localparam int MARCH_CYCLES = 10 * 512 * 2;
+  localparam int BIST_GROUPS = 4;
+  localparam int BIST_CYCLES = BIST_GROUPS * MARCH_CYCLES;
+  localparam int BIST_FIRST_ACCESS = 5;
+  localparam int BIST_DONE_CYCLE = BIST_FIRST_ACCESS + BIST_CYCLES + 5;
 
   // ports
   logic clk_core = 1'b0;
@@ -800,6 +804,22 @@ module truss_lse_tb;
     finish_run(100000.0);
   endtask
 
+  // Group g's macros take their accesses at the edges counted from 5 + 10,240 g to 10,244 + 10,240 g after the
+  // release. The bench cannot see them, so it prints the times of those edges for the power windows.
+  function automatic void show_bist_group(longint cycles);
+    longint offset;
+    int group;
+    offset = cycles - BIST_FIRST_ACCESS;
+    if (offset < 0 || offset >= BIST_CYCLES) return;
+    group = int'(offset / MARCH_CYCLES);
+    if (offset % MARCH_CYCLES == 0) begin
+      $display("FIGURE bist_group%0d_start_ns %0.3f", group, $realtime);
+    end else if (offset % MARCH_CYCLES == MARCH_CYCLES - 1) begin
+      $display("FIGURE bist_group%0d_end_ns %0.3f", group, $realtime);
+      $display("BIST group %0d accessed from clk_core cycle %0d to %0d", group, cycles - MARCH_CYCLES + 1, cycles);
+    end
+  endfunction
+
   task automatic run_mbist();
     longint cycles;
     longint fail_cycle;
@@ -807,7 +827,7 @@ module truss_lse_tb;
     mbist_en = 1'b1;
     stall_check = 1'b0;
     load_case("small");
-    arm_watchdog(POWER_UP_NS + 5.0 * MARCH_CYCLES * core_period_ns);
+    arm_watchdog(POWER_UP_NS + 5.0 * BIST_CYCLES * core_period_ns);
     send_beats(0, beat_count);
     power_up(POWER_UP_NS);
 
@@ -816,17 +836,18 @@ module truss_lse_tb;
     while (mbist_done !== 1'b1) begin
       @(posedge clk_core);
       cycles++;
+      show_bist_group(cycles);
       if (mbist_fail !== 1'b0 && fail_cycle == 0) fail_cycle = cycles;
-      if (cycles > 4 * MARCH_CYCLES) fail($sformatf("mbist_done not high after %0d clk_core cycles", cycles));
+      if (cycles > 4 * BIST_CYCLES) fail($sformatf("mbist_done not high after %0d clk_core cycles", cycles));
     end
     $display("mbist_done after %0d clk_core cycles", cycles);
     if (fail_cycle != 0) begin
       fail($sformatf("mbist_fail rose %0d clk_core cycles after the release, before mbist_done at %0d", fail_cycle,
                      cycles));
     end
-    if (cycles < MARCH_CYCLES) begin
-      fail($sformatf("mbist_done after %0d cycles, fewer than the %0d that March C- needs twice on 512 words",
-                     cycles, MARCH_CYCLES));
+    if (cycles != BIST_DONE_CYCLE) begin
+      fail($sformatf("mbist_done after %0d cycles, not the %0d of March C- twice on 512 words in %0d groups",
+                     cycles, BIST_DONE_CYCLE, BIST_GROUPS));
     end
     repeat (64) begin
       @(posedge clk_core);
diff --git a/tests/unit/README.rst b/tests/unit/README.rst
index 2885c47..fbc291d 100644
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -180,11 +180,13 @@ Memory BIST
 -----------
 
 ``mbist_tb.sv`` connects the controller to all 23 SRAM wrappers on the kit's
-models, with ``RM_IHPSG13_1P_512x32_c2_bm_bist.v`` and the 2P model and core
-added to the libraries above. It counts the accesses (each word of every
-macro written five times and read five times a pass, none of the 256-word
-macros above address 255) and checks ``mbist_done`` and ``mbist_fail``. A run
-takes 10,246 cycles. The file list is ``tests/unit/mbist_tb.f``.
+models, each on its own BIST pins, with ``RM_IHPSG13_1P_512x32_c2_bm_bist.v``
+and the 2P model and core added to the libraries above. It counts the accesses
+of every macro (each word written five times and read five times a pass, none
+of the 256-word macros above address 255) and checks that they fall in the
+10,240 cycles of the macro's group, which start 10,240 cycles a group after the
+first access of the run. It also checks ``mbist_done`` and ``mbist_fail``. A
+run takes 40,967 cycles. The file list is ``tests/unit/mbist_tb.f``.
 
 .. list-table::
    :header-rows: 1
@@ -196,11 +198,14 @@ takes 10,246 cycles. The file list is ``tests/unit/mbist_tb.f``.
    * - ``+test=bank_fault``
      - read bit 17 of bank 11 held at 0: fail
    * - ``+test=lb_fault``
-     - read bit 2 of line buffer 4 held at 1: fail
+     - read bit 2 of line buffer 4 (``g_smooth[0]``) held at 1: fail
    * - ``+test=port_b_fault``
      - read bit 9 of the anchor queue memory's port B held at 1: fail
+   * - ``+test=group_end_fault``
+     - bit 0 of bank 0 held at 0 from its last read on, the last of group 0:
+       fail, so a read compared after group 1 has started still counts
    * - ``+test=last_read_fault``
-     - bit 0 of bank 0 held at 0 for the last read of the run only: fail,
+     - bit 0 of bank 15 held at 0 for the last read of the run only: fail,
        so the compare pipeline is drained before ``mbist_done`` rises
    * - ``+test=functional``
      - ``mbist_en`` low: no BIST access, done and fail stay low
@@ -215,8 +220,9 @@ its tags against the expected sequence, and then reads every entry of the
 half, marks every fifth and reads all again, never touching the reserved
 bank, which steps by 5 in every walk cycle and stands still in frozen cycles.
 Read data are checked two cycles after the access, and a bank that was not
-read must keep its word through marks and stores. A last step writes and
-reads a word of every bank through the BIST port.
+read must keep its word through marks and stores. A last step writes a word
+of its own, at its own address, into every bank through the bank's BIST pins
+and reads it back.
 
 .. list-table::
    :header-rows: 1
@@ -291,14 +297,15 @@ Memory BIST on faulty memories
 
 ``truss_lse_mbist_tb.sv`` runs the memory BIST through the block's ports with
 ``mbist_en`` high from power-up and pixel beats offered throughout. It expects
-``mbist_done`` no sooner than 10,240 cycles after the release and within
-40,960, ``mbist_fail`` high at ``mbist_done`` exactly when a stuck cell is
-set, both flags held for 64 cycles after it, and ``s_pix_tready`` and
-``m_seg_tvalid`` low. ``sram_stuck_models.sv`` holds test-only models of the
-three kit macros under their kit names. Compiled in place of the kit's
-models, they behave as the kit's functional models do (BIST multiplexer,
-masked write, read register, write-through), and one cell can be held at a
-fixed value:
+``mbist_done`` exactly 40,970 cycles after the release, ``mbist_fail`` low
+throughout with good memories, and with a stuck cell high from the count that
+the cell gives (``n + 5`` for the first read at count ``n`` that differs from
+it). Both flags must hold for 64 cycles after ``mbist_done``, and
+``s_pix_tready`` and ``m_seg_tvalid`` stay low. ``sram_stuck_models.sv`` holds
+test-only models of the three kit macros under their kit names. Compiled in
+place of the kit's models, they behave as the kit's functional models do (BIST
+multiplexer, masked write, read register, write-through), and one cell can be
+held at a fixed value:
 
 .. list-table::
    :header-rows: 1
@@ -312,11 +319,36 @@ fixed value:
      - the cell's word and bit (default 0 and 0)
    * - ``+stuck_value=V``
      - the value it always holds (default 0)
-
-A model prints the path of each macro that takes the fault. The bench is
-registered under ``[[extra_bench]]`` in signoff/coverage.toml, and because its
-files define the three macros, the coverage and mutant checks build it without
-the kit's models. Its runs are these (``+test=good`` only names the run):
+   * - ``+stuck_from_write=W``
+     - the cell works until the W-th write to its word, which already stores
+       V (default 0, stuck from the start)
+   * - ``+group=G``
+     - the BIST group of the macro with the stuck cell, which sets the
+       expected count; needed with ``+stuck``
+
+A model prints the path of each macro that takes the fault. Each model also
+checks its own BIST pins. It takes its group from its instance path, as the
+interface specification lists them, and its window opens at its first access,
+which must come 10,240 cycles a group after the first access of the run. In
+the window every cycle must carry the March C- access of that cycle (enables,
+address, and the data of a write), with port A writing in the first pattern
+and port B in the second on the anchor queue, and no access above word 255 on
+a line buffer. Before the window the pins must be zero and after it they must
+not move, apart from ``A_BIST_EN``. At the end the bench compares the first
+and last access of each group, over its macros, with the edges at counts
+``5 + 10,240 g`` and ``10,244 + 10,240 g``, the windows that the top-level
+testbench prints for power.
+
+With ``+stuck_from_write=10`` the cell fails at the last write of the second
+pattern, ``w0`` of ``down(r1,w0)``, so only the closing ``up(r0)`` of the
+checkerboard sees it. At words 508 to 511 that read is among the last four of
+its group, which are compared after the next group has begun, or, in group 3,
+just before ``mbist_done``.
+
+The bench is registered under ``[[extra_bench]]`` in the sign-off
+configuration, and because its files define the three macros, the coverage and
+mutant checks build it without the kit's models. Its runs are these
+(``+test=good`` only names the run):
 
 .. list-table::
    :header-rows: 1
@@ -326,25 +358,37 @@ the kit's models. Its runs are these (``+test=good`` only names the run):
      - ``mbist_fail`` first high
    * - ``+test=good``
      - all good
-     - never, ``mbist_done`` after 10,250 cycles
-   * - ``+stuck=g_bank[11]. +stuck_word=511 +stuck_bit=17 +stuck_value=0``
-     - band bank 11 (512x32)
-     - cycle 2,568
-   * - ``+stuck=g_smooth[1]. +stuck_word=255 +stuck_bit=2 +stuck_value=1``
-     - smoothed line buffer 1 (256x32)
-     - cycle 1,032
-   * - ``+stuck=u_anchor_fifo. +stuck_word=300 +stuck_bit=9 +stuck_value=1``
-     - anchor queue memory (2P 512x16)
-     - cycle 1,122
+     - never, ``mbist_done`` after 40,970 cycles
+   * - ``+stuck=u_anchor_fifo. +group=0 +stuck_word=510 +stuck_bit=9
+       +stuck_value=1 +stuck_from_write=10``
+     - anchor queue memory (2P 512x16), group 0, read by both ports at the
+       end of the group
+     - cycle 10,248
+   * - ``+stuck=g_smooth[1]. +group=1 +stuck_word=255 +stuck_bit=2
+       +stuck_value=1``
+     - smoothed line buffer 1 (256x32), group 1
+     - cycle 11,272
+   * - ``+stuck=g_bank[13]. +group=1 +stuck_word=508 +stuck_bit=0
+       +stuck_value=0 +stuck_from_write=10``
+     - band bank 13 (512x32), group 1, at the end of the group
+     - cycle 20,486
+   * - ``+stuck=g_bank[6]. +group=2 +stuck_word=511 +stuck_bit=17
+       +stuck_value=0``
+     - band bank 6 (512x32), group 2
+     - cycle 23,048
+   * - ``+stuck=g_bank[11]. +group=3 +stuck_word=511 +stuck_bit=17
+       +stuck_value=1 +stuck_from_write=10``
+     - band bank 11 (512x32), group 3, the last read of the run
+     - cycle 40,969
 
 The cycles are counted from the release, from Verilator runs of the bench and
-from the simulator's, which agree. Every run takes under a second. The bank
-and queue runs catch the mutant of ``read_all_check`` stuck at 0, which no
-good memory can show. A name that matches no macro fails the run
-(``+stuck=nothing`` ends in ``stuck cell in nothing not found`` and
-``BENCH FAIL``), and so does a word beyond the macro. The file list is
-``tests/unit/truss_lse_mbist.f``, which needs only the kit's cell models
-besides.
+from the simulator's, which agree. Every run takes under a second in
+Verilator. A stuck bank or queue cell is found only through ``read_all_check``,
+so those runs catch that register stuck at 0, which no good memory can show. A
+name that matches no macro fails the run (``+stuck=nothing +group=0`` ends in
+``stuck cell in nothing not found`` and ``BENCH FAIL``), and so does a word
+beyond the macro. The file list is ``tests/unit/truss_lse_mbist.f``, which
+needs only the kit's cell models besides.
 
 Anchor queue at its limit
 -------------------------
diff --git a/tests/unit/band_buffer_tb.sv b/tests/unit/band_buffer_tb.sv
index 15a1591..c5cb89a 100644
--- a/tests/unit/band_buffer_tb.sv
+++ b/tests/unit/band_buffer_tb.sv
@@ -42,11 +42,11 @@ module band_buffer_tb;
   logic         half_take = 1'b0;
   logic         half_release = 1'b0;
   logic         bank_bist_en = 1'b0;
-  logic         bank_bist_men = 1'b0;
-  logic         bank_bist_wen = 1'b0;
-  logic         bank_bist_ren = 1'b0;
-  logic [8:0]   bank_bist_addr = '0;
-  logic [31:0]  bank_bist_din = '0;
+  logic [15:0]       bank_bist_men = '0;
+  logic [15:0]       bank_bist_wen = '0;
+  logic [15:0]       bank_bist_ren = '0;
+  logic [15:0][8:0]  bank_bist_addr = '0;
+  logic [15:0][31:0] bank_bist_din = '0;
   logic [31:0]  bank_bist_bm = '0;
   logic [511:0] bank_bist_dout;
 
@@ -338,24 +338,28 @@ module band_buffer_tb;
     $finish;
   end
 
-  // BIST port: write a word into every bank, read it back two cycles later
+  // BIST port: write a word of its own into every bank, read it back two cycles later
   task automatic bist_check();
     @(negedge clk);
     bank_bist_en = 1'b1;
-    bank_bist_men = 1'b1;
-    bank_bist_wen = 1'b1;
+    bank_bist_men = '1;
+    bank_bist_wen = '1;
     bank_bist_bm = '1;
-    bank_bist_addr = 9'd300;
-    bank_bist_din = 32'h5a5a_1234;
+    for (int b = 0; b < 16; b++) begin
+      bank_bist_addr[b] = 9'(300 + b);
+      bank_bist_din[b] = 32'h5a5a_1200 + 32'(b);
+    end
     @(negedge clk);
-    bank_bist_wen = 1'b0;
-    bank_bist_ren = 1'b1;
+    bank_bist_wen = '0;
+    bank_bist_ren = '1;
     @(negedge clk);
-    bank_bist_men = 1'b0;
-    bank_bist_ren = 1'b0;
+    bank_bist_men = '0;
+    bank_bist_ren = '0;
     @(negedge clk);
-    if (bank_bist_dout !== {16{32'h5a5a_1234}}) begin
-      fail("BIST read differs");
+    for (int b = 0; b < 16; b++) begin
+      if (bank_bist_dout[32 * b +: 32] !== 32'h5a5a_1200 + 32'(b)) begin
+        fail($sformatf("BIST read of bank %0d gives %h", b, bank_bist_dout[32 * b +: 32]));
+      end
     end
     bank_bist_en = 1'b0;
   endtask
diff --git a/tests/unit/front_end_tb.sv b/tests/unit/front_end_tb.sv
index bb16fce..3be366f 100644
--- a/tests/unit/front_end_tb.sv
+++ b/tests/unit/front_end_tb.sv
@@ -61,11 +61,11 @@ module front_end_tb;
     .front_min_length       (front_min_length),
     .front_frame_height     (front_frame_height),
     .lb_bist_en             (1'b0),
-    .lb_bist_men            (1'b0),
-    .lb_bist_wen            (1'b0),
-    .lb_bist_ren            (1'b0),
-    .lb_bist_addr           (8'd0),
-    .lb_bist_din            (32'd0),
+    .lb_bist_men            ('0),
+    .lb_bist_wen            ('0),
+    .lb_bist_ren            ('0),
+    .lb_bist_addr           ('0),
+    .lb_bist_din            ('0),
     .lb_bist_bm             (32'd0),
     .lb_bist_dout           (lb_bist_dout)
   );
diff --git a/tests/unit/mbist_tb.sv b/tests/unit/mbist_tb.sv
index 17f8a5b..efac38e 100644
--- a/tests/unit/mbist_tb.sv
+++ b/tests/unit/mbist_tb.sv
@@ -10,19 +10,19 @@ module mbist_tb;
   logic mbist_fail;
 
   logic         lb_bist_en;
-  logic         lb_bist_men;
-  logic         lb_bist_wen;
-  logic         lb_bist_ren;
-  logic [7:0]   lb_bist_addr;
-  logic [31:0]  lb_bist_din;
+  logic [5:0]        lb_bist_men;
+  logic [5:0]        lb_bist_wen;
+  logic [5:0]        lb_bist_ren;
+  logic [5:0][7:0]   lb_bist_addr;
+  logic [5:0][31:0]  lb_bist_din;
   logic [31:0]  lb_bist_bm;
   logic [191:0] lb_bist_dout;
   logic         bank_bist_en;
-  logic         bank_bist_men;
-  logic         bank_bist_wen;
-  logic         bank_bist_ren;
-  logic [8:0]   bank_bist_addr;
-  logic [31:0]  bank_bist_din;
+  logic [15:0]       bank_bist_men;
+  logic [15:0]       bank_bist_wen;
+  logic [15:0]       bank_bist_ren;
+  logic [15:0][8:0]  bank_bist_addr;
+  logic [15:0][31:0] bank_bist_din;
   logic [31:0]  bank_bist_bm;
   logic [511:0] bank_bist_dout;
   logic         af_bist_en;
@@ -102,11 +102,11 @@ module mbist_tb;
       .bm       (32'd0),
       .dout     (lb_raw[32*i +: 32]),
       .bist_en  (lb_bist_en),
-      .bist_men (lb_bist_men),
-      .bist_wen (lb_bist_wen),
-      .bist_ren (lb_bist_ren),
-      .bist_addr(lb_bist_addr),
-      .bist_din (lb_bist_din),
+      .bist_men (lb_bist_men[i]),
+      .bist_wen (lb_bist_wen[i]),
+      .bist_ren (lb_bist_ren[i]),
+      .bist_addr(lb_bist_addr[i]),
+      .bist_din (lb_bist_din[i]),
       .bist_bm  (lb_bist_bm)
     );
   end
@@ -122,11 +122,11 @@ module mbist_tb;
       .bm       (32'd0),
       .dout     (bank_raw[32*i +: 32]),
       .bist_en  (bank_bist_en),
-      .bist_men (bank_bist_men),
-      .bist_wen (bank_bist_wen),
-      .bist_ren (bank_bist_ren),
-      .bist_addr(bank_bist_addr),
-      .bist_din (bank_bist_din),
+      .bist_men (bank_bist_men[i]),
+      .bist_wen (bank_bist_wen[i]),
+      .bist_ren (bank_bist_ren[i]),
+      .bist_addr(bank_bist_addr[i]),
+      .bist_din (bank_bist_din[i]),
       .bist_bm  (bank_bist_bm)
     );
   end
@@ -164,30 +164,53 @@ module mbist_tb;
 
   always #3.846 clk = ~clk;
 
+  localparam int GROUP_CYCLES = 2 * 10 * 512;
+  localparam int MACROS = 23;
+  localparam int QUEUE = 22;
+
+  // Macro m: line buffers 0 to 5 (g_raw[0..3], g_smooth[0..1]), banks 6 to 21, the anchor queue 22
+  function automatic int group_of(int m);
+    if (m == QUEUE) return 0;
+    if (m >= 6) return (m - 6) % 4;
+    case (m)
+      0, 5: return 1;
+      1, 4: return 2;
+      default: return 3;
+    endcase
+  endfunction
+
   string test_name;
   int    errors = 0;
   int    cycles = 0;
-  int    lb_writes = 0;
-  int    bank_top_writes = 0;
-  int    bank_reads = 0;
+  int    first_access = -1;
+  int    writes [MACROS] = '{default: 0};
+  int    reads [MACROS] = '{default: 0};
+  int    top_writes [MACROS] = '{default: 0};
+  int    first_cycle [MACROS] = '{default: -1};
+  int    last_cycle [MACROS] = '{default: -1};
   int    b_writes = 0;
+  int    b_reads = 0;
 
-  // Access counts, to see every word covered and the short macros left alone above 255
+  function automatic void count(int m, logic men, logic wen, logic ren, logic top);
+    if (!men || !(wen || ren)) return;
+    if (wen) writes[m]++;
+    if (ren) reads[m]++;
+    if (wen && top) top_writes[m]++;
+    if (first_access < 0) first_access = cycles;
+    if (first_cycle[m] < 0) first_cycle[m] = cycles;
+    last_cycle[m] = cycles;
+  endfunction
+
+  // Access counts and cycles of every macro
   always @(posedge clk) begin
     if (rst_n) begin
       cycles++;
-      if (lb_bist_men && lb_bist_wen) begin
-        lb_writes++;
-      end
-      if (bank_bist_men && bank_bist_wen && bank_bist_addr[8]) begin
-        bank_top_writes++;
-      end
-      if (bank_bist_men && bank_bist_ren) begin
-        bank_reads++;
-      end
-      if (af_b_bist_men && af_b_bist_wen) begin
-        b_writes++;
-      end
+      for (int i = 0; i < 6; i++) count(i, lb_bist_men[i], lb_bist_wen[i], lb_bist_ren[i], 1'b0);
+      for (int i = 0; i < 16; i++) count(6 + i, bank_bist_men[i], bank_bist_wen[i], bank_bist_ren[i], bank_bist_addr[i][8]);
+      count(QUEUE, af_a_bist_men, af_a_bist_wen, af_a_bist_ren, af_a_bist_addr[8]);
+      count(QUEUE, af_b_bist_men, af_b_bist_wen, 1'b0, af_b_bist_addr[8]);
+      if (af_b_bist_men && af_b_bist_wen) b_writes++;
+      if (af_b_bist_men && af_b_bist_ren) b_reads++;
       if (mbist_done && !mbist_en) begin
         $error("mbist_done outside BIST mode");
         errors++;
@@ -195,14 +218,45 @@ module mbist_tb;
     end
   end
 
-  // The last read of the run sees a bad bit, which must still reach mbist_fail before done. The
-  // bit is held from the falling edge after the macro has read, so only that read is hit.
+  // Each macro gets 5 writes and 5 reads of each word a pass, the 256-word macros nothing above 255, all in
+  // the 10,240 cycles of its group
+  task automatic check_macros();
+    int words;
+    int last;
+    for (int m = 0; m < MACROS; m++) begin
+      words = m < 6 ? 256 : 512;
+      last = m < 6 ? GROUP_CYCLES - 1 - 256 : GROUP_CYCLES - 1;
+      if (writes[m] != 2 * 5 * words || reads[m] != 2 * 5 * words || top_writes[m] != (m < 6 ? 0 : 2 * 5 * 256)) begin
+        $error("macro %0d: %0d writes, %0d reads, %0d writes above 255, not two passes of March C-", m, writes[m],
+               reads[m], top_writes[m]);
+        errors++;
+      end
+      if (first_cycle[m] - first_access != group_of(m) * GROUP_CYCLES || last_cycle[m] - first_cycle[m] != last) begin
+        $error("macro %0d accessed from cycle %0d to %0d of the run, not in group %0d", m, first_cycle[m] - first_access,
+               last_cycle[m] - first_access, group_of(m));
+        errors++;
+      end
+    end
+    if (b_writes != 5 * 512 || b_reads != 2 * 5 * 512) begin
+      $error("port B: %0d writes and %0d reads", b_writes, b_reads);
+      errors++;
+    end
+  endtask
+
+  // The last read of a group sees a bad bit, which must still reach mbist_fail. The bit is held from the
+  // falling edge after the macro has read, so only that read is hit. Bank 0 ends group 0, while group 1
+  // already reads, and bank 15 ends the run.
   initial begin
-    if ($test$plusargs("test=last_read_fault")) begin
-      wait (bank_reads == 2 * 5 * 512);
+    if ($test$plusargs("test=group_end_fault")) begin
+      wait (reads[6] == 2 * 5 * 512);
       @(negedge clk);
       force g_bank[0].u_ram.dout[0] = 1'b0;
     end
+    if ($test$plusargs("test=last_read_fault")) begin
+      wait (reads[21] == 2 * 5 * 512);
+      @(negedge clk);
+      force g_bank[15].u_ram.dout[0] = 1'b0;
+    end
   end
 
   initial begin
@@ -230,12 +284,12 @@ module mbist_tb;
     rst_n = 1'b1;
 
     if (test_name == "functional") begin
-      repeat (12000) @(negedge clk);
+      repeat (45000) @(negedge clk);
       if (mbist_done || mbist_fail || lb_bist_en || bank_bist_en || af_bist_en) begin
         $error("BIST outputs active outside BIST mode");
         errors++;
       end
-      if (lb_writes != 0 || bank_reads != 0) begin
+      if (first_access >= 0) begin
         $error("BIST accesses outside BIST mode");
         errors++;
       end
@@ -243,17 +297,8 @@ module mbist_tb;
       while (!mbist_done) begin
         @(negedge clk);
       end
-      $display("done after %0d cycles, fail %b, line buffer writes %0d, bank reads %0d, port B writes %0d",
-               cycles, mbist_fail, lb_writes, bank_reads, b_writes);
-      // Per pass: 5 writes and 5 reads of each word
-      if (lb_writes != 2 * 5 * 256 || bank_reads != 2 * 5 * 512 || b_writes != 5 * 512) begin
-        $error("access counts differ from two passes of March C-");
-        errors++;
-      end
-      if (bank_top_writes != 2 * 5 * 256) begin
-        $error("upper half of the 512-word macros written %0d times", bank_top_writes);
-        errors++;
-      end
+      $display("done after %0d cycles, fail %b, first access in cycle %0d", cycles, mbist_fail, first_access);
+      check_macros();
       if (mbist_fail != (test_name != "pass")) begin
         $error("mbist_fail is %b", mbist_fail);
         errors++;
diff --git a/tests/unit/sram_stuck_models.sv b/tests/unit/sram_stuck_models.sv
index 8561409..e2d10ae 100644
--- a/tests/unit/sram_stuck_models.sv
+++ b/tests/unit/sram_stuck_models.sv
@@ -3,8 +3,9 @@
 
 // Stuck cell selection
 // +stuck=TEXT picks every macro whose instance path contains TEXT. The cell at
-// +stuck_word=N, bit +stuck_bit=B then always holds +stuck_value=V. Without
-// +stuck the models are fault-free.
+// +stuck_word=N, bit +stuck_bit=B then always holds +stuck_value=V. With
+// +stuck_from_write=W it works until the W-th write to its word, which already
+// stores V. Without +stuck the models are fault-free.
 package sram_stuck_pkg;
 
   typedef struct {
@@ -12,13 +13,32 @@ package sram_stuck_pkg;
     int word;
     int position;
     bit value;
+    int from_write;
   } stuck_cell_t;
 
-  function automatic bit path_contains(string path, string text);
+  // March C- of one BIST group, both patterns
+  localparam int MARCH_WORDS = 512;
+  localparam int PATTERN_CYCLES = 10 * MARCH_WORDS;
+  localparam int GROUP_CYCLES = 2 * PATTERN_CYCLES;
+  localparam int BIST_GROUPS = 4;
+
+  typedef struct {
+    bit pass;
+    int element;
+    int address;
+    bit read;
+    bit level;
+  } march_op_t;
+
+  function automatic int text_at(string path, string text);
     for (int i = 0; i + text.len() <= path.len(); i++) begin
-      if (path.substr(i, i + text.len() - 1) == text) return 1'b1;
+      if (path.substr(i, i + text.len() - 1) == text) return i;
     end
-    return 1'b0;
+    return -1;
+  endfunction
+
+  function automatic bit path_contains(string path, string text);
+    return text_at(path, text) >= 0;
   endfunction
 
   function automatic stuck_cell_t stuck_cell(string path);
@@ -30,20 +50,184 @@ package sram_stuck_pkg;
     fault.word = 0;
     fault.position = 0;
     fault.value = 1'b0;
+    fault.from_write = 0;
     if ($value$plusargs("stuck=%s", text)) begin
       fault.enabled = path_contains(path, text);
     end
     if ($value$plusargs("stuck_word=%d", value)) fault.word = value;
     if ($value$plusargs("stuck_bit=%d", value)) fault.position = value;
     if ($value$plusargs("stuck_value=%d", value)) fault.value = value[0];
+    if ($value$plusargs("stuck_from_write=%d", value)) fault.from_write = value;
     if (fault.enabled) begin
-      $display("stuck cell in %s: word %0d bit %0d at %0d", path, fault.word, fault.position, fault.value);
+      $display("stuck cell in %s: word %0d bit %0d at %0d from write %0d", path, fault.word, fault.position,
+               fault.value, fault.from_write);
     end
     return fault;
   endfunction
 
+  // Cycle c of a group: elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0), all-zero data in
+  // the first pattern and the checkerboard 0x55... in the second
+  function automatic march_op_t march_op(int cycle);
+    march_op_t op;
+    int rest;
+    int step;
+
+    op.pass = cycle >= PATTERN_CYCLES;
+    rest = cycle % PATTERN_CYCLES;
+    if (rest < MARCH_WORDS) begin
+      op.element = 0;
+      op.address = rest;
+      op.read = 1'b0;
+      op.level = 1'b0;
+    end else if (rest < 9 * MARCH_WORDS) begin
+      step = (rest - MARCH_WORDS) % (2 * MARCH_WORDS);
+      op.element = 1 + (rest - MARCH_WORDS) / (2 * MARCH_WORDS);
+      op.address = op.element >= 3 ? MARCH_WORDS - 1 - step / 2 : step / 2;
+      op.read = step % 2 == 0;
+      op.level = op.element % 2 == 1 ? !op.read : op.read;
+    end else begin
+      op.element = 5;
+      op.address = rest - 9 * MARCH_WORDS;
+      op.read = 1'b1;
+      op.level = 1'b0;
+    end
+    return op;
+  endfunction
+
+  function automatic bit pattern_bit(march_op_t op, int position);
+    return position % 2 == 0 ? op.level ^ op.pass : op.level;
+  endfunction
+
+  // Group of a macro, from its instance path
+  function automatic int bist_group(string path);
+    int at;
+    at = text_at(path, "g_bank[");
+    if (at >= 0) return path.substr(at + 7, path.len() - 1).atoi() % 4;
+    if (path_contains(path, "u_anchor_fifo")) return 0;
+    if (path_contains(path, "g_raw[0]") || path_contains(path, "g_smooth[1]")) return 1;
+    if (path_contains(path, "g_raw[1]") || path_contains(path, "g_smooth[0]")) return 2;
+    if (path_contains(path, "g_raw[2]") || path_contains(path, "g_raw[3]")) return 3;
+    return -1;
+  endfunction
+
+  // What the checkers saw, for the bench
+  int  check_errors = 0;
+  int  group_macros [BIST_GROUPS] = '{default: 0};
+  int  group_started [BIST_GROUPS] = '{default: 0};
+  real group_first_ns [BIST_GROUPS] = '{default: -1.0};
+  real group_last_ns [BIST_GROUPS] = '{default: -1.0};
+  real bist_start_ns = -1.0;
+
+  function automatic void check_error(string message);
+    if (check_errors < 10) $display("ERROR %0.3f ns: %s", $realtime, message);
+    check_errors++;
+  endfunction
+
 endpackage
 
+// BIST pins of one macro against March C- in its group's 10,240 cycles, zero before them and still after them.
+// The window opens at the macro's first access, which must come 10,240 cycles a group after the run's first.
+module bist_access_check #(
+  parameter int PORTS = 1,
+  parameter int WORDS = 512,
+  parameter int WIDTH = 32,
+  parameter int ADDR_BITS = $clog2(WORDS)
+) (
+  input logic                            clk,
+  input logic                            bist_en,
+  input logic [PORTS-1:0]                men,
+  input logic [PORTS-1:0]                wen,
+  input logic [PORTS-1:0]                ren,
+  input logic [PORTS-1:0][ADDR_BITS-1:0] addr,
+  input logic [PORTS-1:0][WIDTH-1:0]     din
+);
+  import sram_stuck_pkg::*;
+
+  localparam int PIN_BITS = PORTS * (3 + ADDR_BITS + WIDTH);
+
+  string                path;
+  int                   group;
+  longint               edges = 0;
+  longint               first_edge = -1;
+  real                  edge_ns = 0.0;
+  bit                   was_enabled = 1'b0;
+  logic [PIN_BITS-1:0]  pins;
+  logic [PIN_BITS-1:0]  previous;
+
+  assign pins = {men, wen, ren, addr, din};
+
+  initial begin
+    path = $sformatf("%m");
+    group = bist_group(path);
+    if (group < 0) check_error($sformatf("%s is in no BIST group", path));
+    else group_macros[group]++;
+  end
+
+  function automatic void check_op(longint cycle);
+    march_op_t op;
+    logic [WIDTH-1:0] pattern;
+    bit write;
+    bit read;
+
+    op = march_op(int'(cycle));
+    for (int i = 0; i < WIDTH; i++) pattern[i] = pattern_bit(op, i);
+    for (int p = 0; p < PORTS; p++) begin
+      write = op.address < WORDS && !op.read && (PORTS == 1 || p == int'(op.pass));
+      read = op.address < WORDS && op.read;
+      if ((men[p] && wen[p]) != write || (men[p] && ren[p]) != read) begin
+        check_error($sformatf("%s port %0d in group cycle %0d: MEN %b WEN %b REN %b, expected %s of word %0d", path,
+                              p, cycle, men[p], wen[p], ren[p], write ? "a write" : read ? "a read" : "no access",
+                              op.address));
+      end else if ((write || read) && addr[p] != ADDR_BITS'(op.address)) begin
+        check_error($sformatf("%s port %0d in group cycle %0d: address %0d, expected %0d", path, p, cycle, addr[p],
+                              op.address));
+      end else if (write && din[p] != pattern) begin
+        check_error($sformatf("%s port %0d in group cycle %0d: data %h, expected %h", path, p, cycle, din[p],
+                              pattern));
+      end
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    longint cycle;
+    bit access;
+
+    access = |(men & (wen | ren));
+    if (bist_en === 1'b1) begin
+      if (first_edge < 0 && access) begin
+        first_edge = edges;
+        if (bist_start_ns < 0.0) bist_start_ns = $realtime;
+        cycle = longint'(($realtime - bist_start_ns) / ($realtime - edge_ns));
+        if (group >= 0 && cycle != longint'(group) * GROUP_CYCLES) begin
+          check_error($sformatf("%s starts %0d cycles after the first BIST access, not %0d as group %0d", path, cycle,
+                                group * GROUP_CYCLES, group));
+        end
+        if (group >= 0) begin
+          group_started[group]++;
+          if (group_first_ns[group] < 0.0) group_first_ns[group] = $realtime;
+        end
+      end
+      cycle = first_edge < 0 ? -1 : edges - first_edge;
+      if (cycle < 0 && pins !== '0) begin
+        check_error($sformatf("%s: BIST pins not zero before the group's first access", path));
+      end else if (was_enabled && pins !== previous && cycle > GROUP_CYCLES) begin
+        check_error($sformatf("%s: BIST pins changed %0d cycles after the group's first access", path, cycle));
+      end
+      if (cycle >= 0 && cycle < GROUP_CYCLES) begin
+        check_op(cycle);
+        if (access && group >= 0 && $realtime > group_last_ns[group]) group_last_ns[group] = $realtime;
+      end else if (access && cycle >= GROUP_CYCLES) begin
+        check_error($sformatf("%s: BIST access %0d cycles after its group began", path, cycle));
+      end
+    end
+    was_enabled = bist_en === 1'b1;
+    previous = pins;
+    edge_ns = $realtime;
+    edges++;
+  end
+
+endmodule
+
 // One port with its BIST mux, shared by the single-port macros
 module sram_stuck_1p #(
   parameter int WORDS = 512,
@@ -70,13 +254,15 @@ module sram_stuck_1p #(
 
   logic [WIDTH-1:0] memory [WORDS];
   stuck_cell_t      fault;
+  int               fault_writes = 0;
 
   initial fault = stuck_cell($sformatf("%m"));
 
-  function automatic logic [WIDTH-1:0] with_fault(int word, logic [WIDTH-1:0] data);
+  // writes counts the word's writes up to this access, a write included
+  function automatic logic [WIDTH-1:0] with_fault(int word, logic [WIDTH-1:0] data, int writes);
     logic [WIDTH-1:0] result;
     result = data;
-    if (fault.enabled && word == fault.word) result[fault.position] = fault.value;
+    if (fault.enabled && word == fault.word && writes >= fault.from_write) result[fault.position] = fault.value;
     return result;
   endfunction
 
@@ -94,17 +280,28 @@ module sram_stuck_1p #(
   assign sel_addr = bist_en ? bist_addr : addr;
   assign sel_din = bist_en ? bist_din : din;
   assign sel_bm = bist_en ? bist_bm : bm;
-  assign written = with_fault(int'(sel_addr), (memory[sel_addr] & ~sel_bm) | (sel_din & sel_bm));
+  assign written = with_fault(int'(sel_addr), (memory[sel_addr] & ~sel_bm) | (sel_din & sel_bm), fault_writes + 1);
 
   always @(posedge clk) begin
     if (sel_men && sel_wen) begin
       memory[sel_addr] <= written;
       if (sel_ren) dout <= written;
+      if (int'(sel_addr) == fault.word) fault_writes <= fault_writes + 1;
     end else if (sel_men && sel_ren) begin
-      dout <= with_fault(int'(sel_addr), memory[sel_addr]);
+      dout <= with_fault(int'(sel_addr), memory[sel_addr], fault_writes);
     end
   end
 
+  bist_access_check #(.WORDS(WORDS), .WIDTH(WIDTH)) u_check (
+    .clk    (clk),
+    .bist_en(bist_en),
+    .men    (bist_men),
+    .wen    (bist_wen),
+    .ren    (bist_ren),
+    .addr   (bist_addr),
+    .din    (bist_din)
+  );
+
 endmodule
 
 // Line buffer macro
@@ -231,13 +428,14 @@ module RM_IHPSG13_2P_512x16_c2_bm_bist (
 
   logic [15:0] memory [512];
   stuck_cell_t fault;
+  int          fault_writes = 0;
 
   initial fault = stuck_cell($sformatf("%m"));
 
-  function automatic logic [15:0] with_fault(int word, logic [15:0] data);
+  function automatic logic [15:0] with_fault(int word, logic [15:0] data, int writes);
     logic [15:0] result;
     result = data;
-    if (fault.enabled && word == fault.word) result[fault.position] = fault.value;
+    if (fault.enabled && word == fault.word && writes >= fault.from_write) result[fault.position] = fault.value;
     return result;
   endfunction
 
@@ -258,13 +456,13 @@ module RM_IHPSG13_2P_512x16_c2_bm_bist (
   assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
   assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
   assign a_written = with_fault(int'(a_addr), A_BIST_EN ? (memory[a_addr] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM)
-                                                        : (memory[a_addr] & ~A_BM) | (A_DIN & A_BM));
+                                                        : (memory[a_addr] & ~A_BM) | (A_DIN & A_BM), fault_writes + 1);
   assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
   assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
   assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
   assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
   assign b_written = with_fault(int'(b_addr), B_BIST_EN ? (memory[b_addr] & ~B_BIST_BM) | (B_BIST_DIN & B_BIST_BM)
-                                                        : (memory[b_addr] & ~B_BM) | (B_DIN & B_BM));
+                                                        : (memory[b_addr] & ~B_BM) | (B_DIN & B_BM), fault_writes + 1);
 
   // Both ports share A_CLK in the wrapper. A write on both ports to one word
   // in the same edge leaves port B's data, as the kit's model does.
@@ -273,14 +471,27 @@ module RM_IHPSG13_2P_512x16_c2_bm_bist (
       memory[a_addr] <= a_written;
       if (a_ren) A_DOUT <= a_written;
     end else if (a_men && a_ren) begin
-      A_DOUT <= with_fault(int'(a_addr), memory[a_addr]);
+      A_DOUT <= with_fault(int'(a_addr), memory[a_addr], fault_writes);
     end
     if (b_men && b_wen) begin
       memory[b_addr] <= b_written;
       if (b_ren) B_DOUT <= b_written;
     end else if (b_men && b_ren) begin
-      B_DOUT <= with_fault(int'(b_addr), memory[b_addr]);
+      B_DOUT <= with_fault(int'(b_addr), memory[b_addr], fault_writes);
     end
+    fault_writes <= fault_writes + int'(a_men && a_wen && int'(a_addr) == fault.word)
+                                  + int'(b_men && b_wen && int'(b_addr) == fault.word);
   end
 
+  // Port A is index 0
+  bist_access_check #(.PORTS(2), .WORDS(512), .WIDTH(16)) u_check (
+    .clk    (A_CLK),
+    .bist_en(A_BIST_EN),
+    .men    ({B_BIST_MEN, A_BIST_MEN}),
+    .wen    ({B_BIST_WEN, A_BIST_WEN}),
+    .ren    ({B_BIST_REN, A_BIST_REN}),
+    .addr   ({B_BIST_ADDR, A_BIST_ADDR}),
+    .din    ({B_BIST_DIN, A_BIST_DIN})
+  );
+
 endmodule
diff --git a/tests/unit/truss_lse_mbist_tb.sv b/tests/unit/truss_lse_mbist_tb.sv
index 4429f64..95dbdc7 100644
--- a/tests/unit/truss_lse_mbist_tb.sv
+++ b/tests/unit/truss_lse_mbist_tb.sv
@@ -6,6 +6,12 @@ module truss_lse_mbist_tb;
 
   localparam real RESET_NS = 160.0;
   localparam int MARCH_CYCLES = 2 * 10 * 512;
+  localparam int GROUPS = 4;
+  localparam int BIST_CYCLES = GROUPS * MARCH_CYCLES;
+  localparam int FIRST_ACCESS = 5;
+  localparam int DONE_CYCLE = FIRST_ACCESS + BIST_CYCLES + 5;
+  // A read taken at the edge counted c shows on mbist_fail at the count c + 5
+  localparam int FAIL_DELAY = 5;
 
   // Ports
   logic clk_core = 1'b0;
@@ -59,7 +65,7 @@ module truss_lse_mbist_tb;
 
   // Watchdog
   initial begin
-    #(RESET_NS + 6.0 * MARCH_CYCLES * 7.692);
+    #(RESET_NS + 6.0 * BIST_CYCLES * 7.692);
     fail("watchdog");
     $display("BENCH FAIL");
     $finish;
@@ -72,13 +78,53 @@ module truss_lse_mbist_tb;
     end
   end
 
+  // Count at which the stuck cell first shows, from the first read that differs from it
+  function automatic longint expected_fail_cycle(int group, int word, int position, bit value, int from_write);
+    sram_stuck_pkg::march_op_t op;
+    int writes;
+    writes = 0;
+    for (int cycle = 0; cycle < MARCH_CYCLES; cycle++) begin
+      op = sram_stuck_pkg::march_op(cycle);
+      if (op.address == word && op.read && writes >= from_write && sram_stuck_pkg::pattern_bit(op, position) != value) begin
+        return FIRST_ACCESS + longint'(group) * MARCH_CYCLES + cycle + FAIL_DELAY;
+      end
+      if (op.address == word && !op.read) writes++;
+    end
+    return 0;
+  endfunction
+
   initial begin
     string stuck;
     bit expect_fail;
+    int group;
+    int word;
+    int position;
+    int value;
+    int from_write;
     longint cycles;
+    longint offset;
     longint fail_cycle;
+    longint expected_cycle;
+    real start_ns [GROUPS];
+    real end_ns [GROUPS];
 
     expect_fail = $value$plusargs("stuck=%s", stuck);
+    expected_cycle = 0;
+    if (expect_fail) begin
+      word = 0;
+      position = 0;
+      value = 0;
+      from_write = 0;
+      void'($value$plusargs("stuck_word=%d", word));
+      void'($value$plusargs("stuck_bit=%d", position));
+      void'($value$plusargs("stuck_value=%d", value));
+      void'($value$plusargs("stuck_from_write=%d", from_write));
+      if (!$value$plusargs("group=%d", group) || group < 0 || group >= GROUPS) begin
+        fail("+stuck needs the macro's BIST group as +group=0 to 3");
+      end else begin
+        expected_cycle = expected_fail_cycle(group, word, position, value[0], from_write);
+      end
+    end
     s_pix_tvalid = 1'b1;
     s_pix_tuser = 1'b1;
 
@@ -89,20 +135,46 @@ module truss_lse_mbist_tb;
 
     cycles = 0;
     fail_cycle = 0;
-    while (mbist_done !== 1'b1 && cycles <= 4 * MARCH_CYCLES) begin
+    while (mbist_done !== 1'b1 && cycles <= 4 * BIST_CYCLES) begin
       @(posedge clk_core);
       cycles++;
+      offset = cycles - FIRST_ACCESS;
+      if (offset >= 0 && offset < BIST_CYCLES) begin
+        if (offset % MARCH_CYCLES == 0) start_ns[offset / MARCH_CYCLES] = $realtime;
+        if (offset % MARCH_CYCLES == MARCH_CYCLES - 1) end_ns[offset / MARCH_CYCLES] = $realtime;
+      end
       if (mbist_fail === 1'b1 && fail_cycle == 0) fail_cycle = cycles;
       if (mbist_fail === 1'b1 && mbist_done !== 1'b1 && !expect_fail) fail("mbist_fail with good memories");
     end
     $display("mbist_done after %0d clk_core cycles, mbist_fail first high at cycle %0d", cycles, fail_cycle);
 
     if (mbist_done !== 1'b1) fail($sformatf("mbist_done not high after %0d clk_core cycles", cycles));
-    if (cycles < MARCH_CYCLES) begin
-      fail($sformatf("mbist_done after %0d cycles, fewer than the %0d of March C- twice on 512 words",
-                     cycles, MARCH_CYCLES));
+    if (cycles != DONE_CYCLE) begin
+      fail($sformatf("mbist_done after %0d cycles, not the %0d of March C- twice on 512 words in %0d groups",
+                     cycles, DONE_CYCLE, GROUPS));
     end
     if (expect_fail && fail_cycle == 0) fail($sformatf("stuck cell in %s not found", stuck));
+    if (expected_cycle != 0 && fail_cycle != 0 && fail_cycle != expected_cycle) begin
+      fail($sformatf("mbist_fail first high at cycle %0d, expected %0d for a stuck cell in group %0d", fail_cycle,
+                     expected_cycle, group));
+    end
+
+    // Group windows at the macro pins against the cycle counts
+    for (int g = 0; g < GROUPS; g++) begin
+      $display("group %0d: %0d macros, accesses from %0.3f to %0.3f ns, cycles %0d to %0d", g,
+               sram_stuck_pkg::group_started[g], sram_stuck_pkg::group_first_ns[g], sram_stuck_pkg::group_last_ns[g],
+               FIRST_ACCESS + g * MARCH_CYCLES, FIRST_ACCESS + (g + 1) * MARCH_CYCLES - 1);
+      if (sram_stuck_pkg::group_started[g] != sram_stuck_pkg::group_macros[g]) begin
+        fail($sformatf("group %0d: %0d of its %0d macros accessed", g, sram_stuck_pkg::group_started[g],
+                       sram_stuck_pkg::group_macros[g]));
+      end
+      if (sram_stuck_pkg::group_first_ns[g] != start_ns[g] || sram_stuck_pkg::group_last_ns[g] != end_ns[g]) begin
+        fail($sformatf("group %0d accessed from %0.3f to %0.3f ns, not at cycles %0d to %0d (%0.3f to %0.3f ns)", g,
+                       sram_stuck_pkg::group_first_ns[g], sram_stuck_pkg::group_last_ns[g],
+                       FIRST_ACCESS + g * MARCH_CYCLES, FIRST_ACCESS + (g + 1) * MARCH_CYCLES - 1, start_ns[g],
+                       end_ns[g]));
+      end
+    end
 
     // Both flags hold until the next reset
     repeat (64) begin
@@ -112,6 +184,7 @@ module truss_lse_mbist_tb;
       end
     end
 
+    errors += sram_stuck_pkg::check_errors;
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
