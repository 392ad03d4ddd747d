diff --git a/tb/README.rst b/tb/README.rst
index 5cac7af..0304eec 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,7 @@ The words of a frame are compared as a multiset, because their order within a fr
 Clocks
 ------
 
-``clk_core`` runs at the period given by ``+period_ns`` (7.692 ns when absent) and ``clk_pix`` at 10.0 ns. The pixel clock starts 3.137 ns late, so the phase between the two clocks drifts through the run. Inputs change 1/8 of a core period after a ``clk_core`` edge and 1 ns after a ``clk_pix`` edge, and outputs are sampled at the edge. A reset is held for exactly 160 ns, the minimum length, except the 401.3 ns power-up reset of the runs that do not test it.
+``clk_core`` runs at the period given by ``+period_ns`` (7.692 ns when absent) and ``clk_pix`` at 10.0 ns, except in the shift run, where ``clk_pix`` takes the period of ``clk_core``. The pixel clock starts 3.137 ns late, so the phase between the two clocks drifts through the run. Inputs change 1/8 of a core period after a ``clk_core`` edge and 1 ns after a ``clk_pix`` edge, and outputs are sampled at the edge. A reset is held for exactly 160 ns, the minimum length, except the 401.3 ns power-up reset of the runs that do not test it.
 
 Checks in every run
 -------------------
@@ -22,7 +22,7 @@ Checks in every run
 - ``mbist_done`` and ``mbist_fail`` are low outside BIST mode.
 - A watchdog sized from the case ends every run, and a run fails when no beat is taken and no word arrives for 200 us while a frame is pending.
 
-The scan inputs, ``scan_en`` and ``test_mode`` are held at 0.
+The scan inputs, ``scan_en`` and ``test_mode`` are held at 0, except in the shift run.
 
 Runs
 ----
@@ -89,6 +89,39 @@ The times are Verilator wall-clock times on the RTL with the simulated time in p
 
 Every run also prints ``FIGURE lanes`` from ``truss_pkg::LANES``. The expected words depend on it, so the cases must be written again when it changes.
 
+Scan shift
+----------
+
+``+test=shift +period_ns=40`` runs the scan shift patterns that the block is signed off for at 25 MHz. It is not one of the twelve runs of the bench check. Sign-off's power check runs it on the routed netlist as its workload in mode ``shift``, and takes each pattern's window from its ``FIGURE`` lines. Both clocks run at the period of ``+period_ns``, with ``clk_pix`` still 3.137 ns behind, and the run takes no ``+then``.
+
+The run powers up in functional mode, with a power-up reset of 401.3 ns plus 16 clock periods, and waits for the zero trailer. It then asserts both resets, raises ``test_mode`` and ``scan_en``, releases the resets after 16 cycles and holds them high to the end, since ``test_mode`` takes the reset synchronizers out. From there on the checks of the functional runs are off, because the outputs carry chain data. ``scan_out`` is read and ``scan_in`` and ``scan_en`` change at the falling edge of ``clk_core``, half a period from the shift edges of both clocks. ``feed_in`` is held in shift and takes new random values before each load, as a tester applies a pattern's inputs. The patterns follow one another without a gap.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Pattern
+     - Shift cycles
+     - Window
+     - Checks at ``scan_out``
+   * - Random fill
+     - 900, then three times a capture cycle (``scan_en`` low for one edge) and 800
+     - ``shift_random_start_ns`` at cycle 800 of the first load to ``shift_random_end_ns`` after the last
+     - In the first load every chain must return ``scan_in`` at exactly one delay of 100 to 800 cycles, which is its length, either as it went in or inverted throughout. The run prints each chain's delay. In the later loads every bit from that delay on must equal the ``scan_in`` bit of as many cycles before. The captured bits ahead of them are only counted when unknown.
+   * - 0011 chain test
+     - 1,300
+     - ``shift_0011_start_ns`` at cycle 800 to ``shift_0011_end_ns``
+     - Every ``scan_in`` repeats 0, 0, 1, 1, all chains in step, so every flop toggles every second cycle. From two cycles past a chain's delay each bit must be known and the inverse of the bit two cycles before, which is 0011 at any phase.
+   * - 0101 chain test
+     - 1,300
+     - ``shift_0101_start_ns`` at cycle 800 to ``shift_0101_end_ns``
+     - Every ``scan_in`` alternates, so every flop toggles in every cycle. From one cycle past a chain's delay each bit must be known and the inverse of the one before.
+
+Each window starts after 800 shift cycles of its pattern, so the chains are full of it, and the times are those of falling edges of ``clk_core``. The whole run is about 5,950 cycles of 40 ns. Since no chain may be longer than 800 flops, the windows do not depend on the netlist: 34,000 to 134,120 ns, 166,120 to 186,120 ns and 218,120 to 238,120 ns.
+
+At RTL the scan ports reach no flop and ``scan_out`` is tied low, so the first load fails with ``scan_out[0] returns scan_in at no delay``. ``+scan_checks=0`` leaves the ``scan_out`` checks out and runs the patterns alone, which passes at RTL and prints the same windows.
+
+We ran it on the release 1.1 routed netlist in the simulator at four states, the way the gate-level runs of tests/gate are made (kit models without their specify blocks). It passed in 3.6 s. The delays it found are the chain lengths that the scan flush traces in the netlist: 702 to 744 flops on ``clk_core`` (chain 10 the longest) and 181 on chain 15. After each capture 126 to 150 captured bits were unknown, all from the read-data registers of the banks and smoothed line buffers (``bank_rdata``, ``smooth_capture``), which capture words that the simulator's SRAM models never had written. The same run failed, in the first load, on the two faulty netlists of ``make scan-flush-fault``, with chain 7 cut and with two links of chains 3 and 9 exchanged.
+
 Building
 --------
 
@@ -116,4 +149,4 @@ Release 1.1 draws the same 50 mutants from the patched RTL, because the draw fol
 Not checked
 -----------
 
-The words and counts of a frame cut by a reset are not compared, because which of its halves are walked depends on timing. Scan shift is not run here. The random start state of the power-up reset is whatever the simulator gives. The kit's SRAM models never fail, so the mbist run shows that good memories pass. A memory with a stuck cell is tested by the BIST bench at the ports in tests/unit. The bench cannot see the SRAM pins, so the group windows that it prints follow from the cycle count alone. The BIST bench in tests/unit checks them against the accesses at every macro's pins.
+The words and counts of a frame cut by a reset are not compared, because which of its halves are walked depends on timing. Scan shift is checked only on a netlist, and the shift run cannot see the SRAM enables, which the bench in tests/unit checks at RTL. The random start state of the power-up reset is whatever the simulator gives. The kit's SRAM models never fail, so the mbist run shows that good memories pass. A memory with a stuck cell is tested by the BIST bench at the ports in tests/unit. The bench cannot see the SRAM pins, so the group windows that it prints follow from the cycle count alone. The BIST bench in tests/unit checks them against the accesses at every macro's pins.
diff --git a/tb/truss_lse_tb.sv b/tb/truss_lse_tb.sv
index 28ac4cd..829721c 100644
--- a/tb/truss_lse_tb.sv
+++ b/tb/truss_lse_tb.sv
@@ -50,6 +50,7 @@ module truss_lse_tb;
   string test_name = "";
   string case_dir = "tests/cases";
   real core_period_ns = 7.692;
+  real pix_period_ns = PIX_PERIOD_NS;
   bit failed = 1'b0;
   bit powered = 1'b0;
   real progress_ns = 0.0;
@@ -418,6 +419,7 @@ module truss_lse_tb;
   logic [63:0] hold_data = 64'h0;
   logic hold_last = 1'b0;
   bit core_reset_seen = 1'b0;
+  bit scan_active = 1'b0;
 
   always @(posedge clk_core) begin : core_side
     if (powered && m_seg_tvalid === 1'b1 && m_seg_tready) take_word(m_seg_tdata, m_seg_tlast);
@@ -437,7 +439,7 @@ module truss_lse_tb;
     core_reset_seen = 1'b0;
 
     // through bus
-    if (feed_edges >= 2 && feed_out !== feed_past[1]) begin
+    if (!scan_active && feed_edges >= 2 && feed_out !== feed_past[1]) begin
       fail($sformatf("feed_out %h differs from feed_in two cycles earlier %h", feed_out, feed_past[1]));
     end
     feed_past[1] = feed_past[0];
@@ -470,7 +472,7 @@ module truss_lse_tb;
       m_seg_tready = $urandom_range(99) >= ready_low_percent;
     end
     if (feed_toggle) feed_in = ~feed_in;
-    else feed_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
+    else if (!scan_active) feed_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
   end
 
   task automatic wait_expected(real limit_ns, string what);
@@ -857,6 +859,172 @@ module truss_lse_tb;
     end
   endtask
 
+  // Scan shift at the shift clock. Every chain must be at least 100 and at most 800 flops long, and
+  // the bench finds each chain's length from the first load of random data. At RTL the scan ports
+  // reach no flop and scan_out is tied low, so +scan_checks=0 leaves the scan_out checks out there.
+  localparam int SHIFT_SHORTEST_CHAIN = 100;
+  localparam int SHIFT_LONGEST_CHAIN = 800;
+  localparam int SHIFT_FIRST_LOAD = SHIFT_LONGEST_CHAIN + 100;
+  localparam int SHIFT_LOADS = 4;
+  localparam int SHIFT_LOAD_CYCLES = 800;
+  localparam int SHIFT_STEADY_CYCLES = 500;
+  localparam int SHIFT_CYCLES = SHIFT_FIRST_LOAD + (SHIFT_LOADS - 1) * (SHIFT_LOAD_CYCLES + 1)
+                                + 2 * (SHIFT_LONGEST_CHAIN + SHIFT_STEADY_CYCLES);
+
+  bit scan_checks = 1'b1;
+  int chain_delay [SCAN_CHAINS];
+  bit chain_inverted [SCAN_CHAINS];
+  logic [SCAN_CHAINS-1:0] load_in [$];
+  logic [SCAN_CHAINS-1:0] load_out [$];
+
+  // Called at a falling edge of clk_core, which is half a period from the shift edges of both clocks.
+  // scan_out is read first, scan_in and scan_en then change, and the task returns at the next falling
+  // edge.
+  task automatic scan_step(logic enable, logic [SCAN_CHAINS-1:0] data, output logic [SCAN_CHAINS-1:0] seen);
+    seen = scan_out;
+    scan_en = enable;
+    scan_in = data;
+    @(negedge clk_core);
+  endtask
+
+  function automatic bit fits(int chain, int delay, bit inverted);
+    for (int t = delay; t < load_out.size(); t++) begin
+      if (load_out[t][chain] !== (load_in[t - delay][chain] ^ inverted)) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Each chain must return scan_in at exactly one delay, which is its length, either as it went in or
+  // inverted throughout.
+  task automatic find_chain_delays();
+    int found;
+    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
+      found = 0;
+      for (int delay = SHIFT_SHORTEST_CHAIN; delay <= SHIFT_LONGEST_CHAIN; delay++) begin
+        for (int inverted = 0; inverted < 2; inverted++) begin
+          if (fits(chain, delay, bit'(inverted))) begin
+            found++;
+            chain_delay[chain] = delay;
+            chain_inverted[chain] = bit'(inverted);
+          end
+        end
+      end
+      if (found == 0) begin
+        fail($sformatf("scan_out[%0d] returns scan_in at no delay of %0d to %0d shift cycles (at RTL, where scan_out is tied low, give +scan_checks=0)",
+                       chain, SHIFT_SHORTEST_CHAIN, SHIFT_LONGEST_CHAIN));
+      end else if (found > 1) begin
+        fail($sformatf("scan_out[%0d] fits scan_in at %0d delays", chain, found));
+      end
+      $display("chain %2d: scan_out returns scan_in %0d shift cycles later%s", chain, chain_delay[chain],
+               chain_inverted[chain] ? ", inverted" : "");
+    end
+  endtask
+
+  // After a capture the first bits out of a chain are the captured ones, and from the chain's delay on
+  // the bits shifted in since the capture. Captured bits are only counted when unknown, because the
+  // read registers of an SRAM capture an unknown word wherever the simulator's model was never
+  // written.
+  int captured_unknown = 0;
+
+  task automatic check_unload(int load, int t);
+    logic [SCAN_CHAINS-1:0] seen;
+    seen = load_out[t];
+    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
+      if (t >= chain_delay[chain]) begin
+        if (seen[chain] !== (load_in[t - chain_delay[chain]][chain] ^ chain_inverted[chain])) begin
+          fail($sformatf("load %0d, shift cycle %0d: scan_out[%0d] is %b, not the scan_in of %0d cycles before", load, t,
+                         chain, seen[chain], chain_delay[chain]));
+        end
+      end else if ($isunknown(seen[chain])) begin
+        captured_unknown++;
+      end
+    end
+  endtask
+
+  // Random fill, with a capture cycle (scan_en low for one edge) before every load but the first. Each
+  // load is longer than any chain, and feed_in takes new random values at each load, as a tester
+  // applies a pattern's inputs.
+  task automatic shift_random();
+    logic [SCAN_CHAINS-1:0] data;
+    logic [SCAN_CHAINS-1:0] seen;
+    int cycles;
+
+    for (int load = 0; load < SHIFT_LOADS; load++) begin
+      feed_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
+      if (load > 0) scan_step(1'b0, scan_in, seen);
+      captured_unknown = 0;
+      load_in.delete();
+      load_out.delete();
+      cycles = load == 0 ? SHIFT_FIRST_LOAD : SHIFT_LOAD_CYCLES;
+      for (int t = 0; t < cycles; t++) begin
+        if (load == 0 && t == SHIFT_LONGEST_CHAIN) $display("FIGURE shift_random_start_ns %0d", longint'($realtime));
+        data = SCAN_CHAINS'($urandom);
+        scan_step(1'b1, data, seen);
+        load_in.push_back(data);
+        load_out.push_back(seen);
+        if (scan_checks && load > 0) check_unload(load, t);
+      end
+      if (scan_checks && load == 0) find_chain_delays();
+      if (scan_checks && load > 0) $display("load %0d: %0d captured bits unknown", load, captured_unknown);
+    end
+    $display("FIGURE shift_random_end_ns %0d", longint'($realtime));
+    $display("shift random: %0d loads with a capture between loads, %0d shift cycles", SHIFT_LOADS,
+             SHIFT_FIRST_LOAD + (SHIFT_LOADS - 1) * SHIFT_LOAD_CYCLES);
+  endtask
+
+  // Chain test: every scan_in repeats 0011 (half_period 2) or 0101 (half_period 1). Once a chain is
+  // full, each bit at scan_out must be the inverse of the one half_period cycles before, which is
+  // the pattern at any phase.
+  task automatic shift_chain_test(string name, int half_period);
+    logic [SCAN_CHAINS-1:0] seen;
+    logic [SCAN_CHAINS-1:0] history [$];
+    bit value;
+
+    for (int t = 0; t < SHIFT_LONGEST_CHAIN + SHIFT_STEADY_CYCLES; t++) begin
+      if (t == SHIFT_LONGEST_CHAIN) $display("FIGURE shift_%s_start_ns %0d", name, longint'($realtime));
+      value = bit'((t / half_period) % 2);
+      scan_step(1'b1, {SCAN_CHAINS{value}}, seen);
+      history.push_back(seen);
+      for (int chain = 0; scan_checks && chain < SCAN_CHAINS; chain++) begin
+        if (t >= chain_delay[chain] + half_period
+            && ($isunknown(seen[chain]) || seen[chain] !== !history[t - half_period][chain])) begin
+          fail($sformatf("%s chain test, shift cycle %0d: scan_out[%0d] is %b and was %b %0d cycles before", name, t,
+                         chain, seen[chain], history[t - half_period][chain], half_period));
+        end
+      end
+    end
+    $display("FIGURE shift_%s_end_ns %0d", name, longint'($realtime));
+    $display("shift %s: %0d shift cycles", name, SHIFT_LONGEST_CHAIN + SHIFT_STEADY_CYCLES);
+  endtask
+
+  // Power-up in functional mode, then test mode entered with both resets asserted, as the
+  // specification asks, and the resets held inactive through every pattern.
+  task automatic run_shift();
+    int checks;
+    if ($test$plusargs("then=")) fail("the shift run sets the pixel clock, so it takes no +then");
+    if ($value$plusargs("scan_checks=%d", checks)) scan_checks = checks != 0;
+    arm_watchdog(POWER_UP_NS + 100000.0 + 2.0 * SHIFT_CYCLES * core_period_ns);
+    power_up(POWER_UP_NS + 16.0 * core_period_ns);
+    wait_expected(100000.0, "the zero trailer after power-up");
+
+    @(negedge clk_core);
+    powered = 1'b0;
+    scan_active = 1'b1;
+    rst_core_n = 1'b0;
+    rst_pix_n = 1'b0;
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    repeat (16) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    rst_pix_n = 1'b1;
+    @(negedge clk_core);
+
+    shift_random();
+    shift_chain_test("0011", 2);
+    shift_chain_test("0101", 1);
+    if (!scan_checks) $display("shift: scan_out not checked (+scan_checks=0)");
+  endtask
+
   // Both resets on and the bench's settings back to their defaults, ahead of the next part's power-up reset. The
   // resets fall away from a clock edge, so that the checks at the edge do not race them.
   task automatic next_part();
@@ -898,6 +1066,7 @@ module truss_lse_tb;
       "reset_packet": run_reset_packet();
       "reset_fifo_full": run_reset_fifo_full();
       "mbist": run_mbist();
+      "shift": run_shift();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -915,16 +1084,19 @@ module truss_lse_tb;
       fail($sformatf("bad +period_ns=%f", core_period_ns));
     end
 
+    // Scan shift runs both clocks on the shift clock.
+    if (test_name == "shift") pix_period_ns = core_period_ns;
+
     // clocks
     fork
       forever #(core_period_ns / 2.0) clk_core = ~clk_core;
       begin
         #(PIX_OFFSET_NS);
-        forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
+        forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
       end
     join_none
 
-    $display("run %s, clk_core %0.3f ns, clk_pix %0.3f ns, LANES %0d", test_name, core_period_ns, PIX_PERIOD_NS,
+    $display("run %s, clk_core %0.3f ns, clk_pix %0.3f ns, LANES %0d", test_name, core_period_ns, pix_period_ns,
              LANES);
     foreach (part_names[i]) begin
       test_name = part_names[i];
diff --git a/tests/unit/README.rst b/tests/unit/README.rst
index 1107a9e..5f95ee5 100644
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -252,6 +252,57 @@ two-port SRAM wrapper: a masked write on port A read on port B, the output
 held without a read, and both ports taken over by the BIST pins. A watchdog
 ends the run after 20 us.
 
+SRAM enables in scan shift
+--------------------------
+
+``shift_hold_tb.sv`` checks that the three SRAM wrappers keep their macros
+deselected while ``scan_en`` is high. It instantiates ``sram_256x32``,
+``sram_512x32`` and ``sram_2p_512x16`` on the kit's models and goes through
+every port, once with the functional enables and once with the BIST enables
+(``bist_en`` high), which is eight cases: the line buffer, the bank and both
+ports of the anchor queue memory. Each case has addresses and data of its own.
+
+With ``scan_en`` low a case writes two words and reads the second back. It then
+raises ``scan_en`` and asserts a write with new data, a write with read (which
+the macro would pass straight to its output), a read of the other word, and a
+write and read of a third address. The output must keep the last read through
+all of them. ``scan_en`` then falls at the same edge at which a write to a
+fourth address is asserted, and the read that follows must return it. At the
+end both words written before ``scan_en`` rose must read back unchanged, and the
+third address must not hold the data written to it while ``scan_en`` was high.
+The bench prints the errors of each case and ends with ``BENCH PASS`` or
+``BENCH FAIL`` and ``$error``. A watchdog ends the run after 20 us.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Plusarg
+     - Cases
+   * - ``+test=all`` (default)
+     - all eight
+   * - ``+test=line_buffer``, ``+test=bank``, ``+test=queue``
+     - the two, two or four cases of that macro
+
+The bench only exists in the release 1.2 copy under build/eco/shift_hold,
+whose wrappers have the ``scan_en`` input, and its file list
+``tests/unit/shift_hold.f`` is relative to that folder. In the simulator it
+passed there and failed on each of these scratch copies of the wrappers, every
+time in its own case alone (7 errors where a gate was taken out):
+
+- the gate taken out of each of the eight enables (``men``, ``bist_men`` of
+  both single-port wrappers, ``a_men``, ``a_bist_men``, ``b_men``,
+  ``b_bist_men`` of the two-port one), and ``A_MEN`` of the bank and
+  ``B_BIST_MEN`` of the queue wired to the ungated enables,
+- the bank's gate moved from ``A_MEN`` to ``A_WEN``, which still lets reads
+  through (3 errors),
+- the line buffer's gate with ``scan_en`` not inverted (10 errors),
+- the line buffer's gate fed by ``scan_en`` through a register, so that the
+  first write after ``scan_en`` falls is lost (2 errors).
+
+The other benches that instantiate the wrappers or the band buffer
+(``wrappers_tb.sv``, ``band_buffer_tb.sv``, ``mbist_tb.sv``) hold ``scan_en``
+low in this copy.
+
 Port-level cases for coverage
 -----------------------------
 
diff --git a/tests/unit/band_buffer_tb.sv b/tests/unit/band_buffer_tb.sv
index c5cb89a..b82ccc0 100644
--- a/tests/unit/band_buffer_tb.sv
+++ b/tests/unit/band_buffer_tb.sv
@@ -49,6 +49,7 @@ module band_buffer_tb;
   logic [15:0][31:0] bank_bist_din = '0;
   logic [31:0]  bank_bist_bm = '0;
   logic [511:0] bank_bist_dout;
+  logic         scan_en = 1'b0;
 
   band_buffer dut (.*);
 
diff --git a/tests/unit/mbist_tb.sv b/tests/unit/mbist_tb.sv
index 177ba44..6fb22a4 100644
--- a/tests/unit/mbist_tb.sv
+++ b/tests/unit/mbist_tb.sv
@@ -107,7 +107,8 @@ module mbist_tb;
       .bist_ren (lb_bist_ren[i]),
       .bist_addr(lb_bist_addr[i]),
       .bist_din (lb_bist_din[i]),
-      .bist_bm  (lb_bist_bm)
+      .bist_bm  (lb_bist_bm),
+      .scan_en  (1'b0)
     );
   end
 
@@ -127,7 +128,8 @@ module mbist_tb;
       .bist_ren (bank_bist_ren[i]),
       .bist_addr(bank_bist_addr[i]),
       .bist_din (bank_bist_din[i]),
-      .bist_bm  (bank_bist_bm)
+      .bist_bm  (bank_bist_bm),
+      .scan_en  (1'b0)
     );
   end
 
@@ -159,7 +161,8 @@ module mbist_tb;
     .b_bist_ren (af_b_bist_ren),
     .b_bist_addr(af_b_bist_addr),
     .b_bist_din (af_b_bist_din),
-    .b_bist_bm  (af_b_bist_bm)
+    .b_bist_bm  (af_b_bist_bm),
+    .scan_en    (1'b0)
   );
 
   always #3.846 clk = ~clk;
diff --git a/tests/unit/shift_hold.f b/tests/unit/shift_hold.f
new file mode 100644
index 0000000..3a6e059
--- /dev/null
+++ b/tests/unit/shift_hold.f
@@ -0,0 +1,4 @@
+rtl/sram_256x32.sv
+rtl/sram_512x32.sv
+rtl/sram_2p_512x16.sv
+tests/unit/shift_hold_tb.sv
diff --git a/tests/unit/shift_hold_tb.sv b/tests/unit/shift_hold_tb.sv
new file mode 100644
index 0000000..f8acf7e
--- /dev/null
+++ b/tests/unit/shift_hold_tb.sv
@@ -0,0 +1,278 @@
+// SRAM enables held low while scan_en is high, at the three wrappers
+`timescale 1ns/1ps
+module shift_hold_tb;
+
+  logic clk = 1'b0;
+  always #5 clk = !clk;
+
+  int errors = 0;
+
+  task automatic check(bit ok, string text);
+    if (!ok) begin
+      $display("ERROR %0t: %s", $time, text);
+      errors++;
+    end
+  endtask
+
+  // One request per port and enable, set at the falling edge
+  typedef enum int {LINE_BUFFER, BANK, QUEUE_A, QUEUE_B} port_t;
+
+  typedef struct packed {
+    logic        men;
+    logic        wen;
+    logic        ren;
+    logic [8:0]  addr;
+    logic [31:0] din;
+  } request_t;
+
+  localparam request_t IDLE = '0;
+
+  request_t functional [4] = '{default: IDLE};
+  request_t bist [4] = '{default: IDLE};
+  logic lb_bist_en = 1'b0;
+  logic bank_bist_en = 1'b0;
+  logic queue_bist_en = 1'b0;
+  logic scan_en = 1'b0;
+
+  // Line buffer
+  logic [31:0] lb_dout;
+
+  sram_256x32 u_lb (
+    .clk       (clk),
+    .men       (functional[LINE_BUFFER].men),
+    .wen       (functional[LINE_BUFFER].wen),
+    .ren       (functional[LINE_BUFFER].ren),
+    .addr      (functional[LINE_BUFFER].addr[7:0]),
+    .din       (functional[LINE_BUFFER].din),
+    .bm        ('1),
+    .dout      (lb_dout),
+    .bist_en   (lb_bist_en),
+    .bist_men  (bist[LINE_BUFFER].men),
+    .bist_wen  (bist[LINE_BUFFER].wen),
+    .bist_ren  (bist[LINE_BUFFER].ren),
+    .bist_addr (bist[LINE_BUFFER].addr[7:0]),
+    .bist_din  (bist[LINE_BUFFER].din),
+    .bist_bm   ('1),
+    .scan_en   (scan_en)
+  );
+
+  // Band bank
+  logic [31:0] bank_dout;
+
+  sram_512x32 u_bank (
+    .clk       (clk),
+    .men       (functional[BANK].men),
+    .wen       (functional[BANK].wen),
+    .ren       (functional[BANK].ren),
+    .addr      (functional[BANK].addr),
+    .din       (functional[BANK].din),
+    .bm        ('1),
+    .dout      (bank_dout),
+    .bist_en   (bank_bist_en),
+    .bist_men  (bist[BANK].men),
+    .bist_wen  (bist[BANK].wen),
+    .bist_ren  (bist[BANK].ren),
+    .bist_addr (bist[BANK].addr),
+    .bist_din  (bist[BANK].din),
+    .bist_bm   ('1),
+    .scan_en   (scan_en)
+  );
+
+  // Anchor queue memory, both ports
+  logic [15:0] queue_a_dout;
+  logic [15:0] queue_b_dout;
+
+  sram_2p_512x16 u_queue (
+    .clk         (clk),
+    .a_men       (functional[QUEUE_A].men),
+    .a_wen       (functional[QUEUE_A].wen),
+    .a_ren       (functional[QUEUE_A].ren),
+    .a_addr      (functional[QUEUE_A].addr),
+    .a_din       (functional[QUEUE_A].din[15:0]),
+    .a_bm        ('1),
+    .a_dout      (queue_a_dout),
+    .b_men       (functional[QUEUE_B].men),
+    .b_wen       (functional[QUEUE_B].wen),
+    .b_ren       (functional[QUEUE_B].ren),
+    .b_addr      (functional[QUEUE_B].addr),
+    .b_din       (functional[QUEUE_B].din[15:0]),
+    .b_bm        ('1),
+    .b_dout      (queue_b_dout),
+    .bist_en     (queue_bist_en),
+    .a_bist_men  (bist[QUEUE_A].men),
+    .a_bist_wen  (bist[QUEUE_A].wen),
+    .a_bist_ren  (bist[QUEUE_A].ren),
+    .a_bist_addr (bist[QUEUE_A].addr),
+    .a_bist_din  (bist[QUEUE_A].din[15:0]),
+    .a_bist_bm   ('1),
+    .b_bist_men  (bist[QUEUE_B].men),
+    .b_bist_wen  (bist[QUEUE_B].wen),
+    .b_bist_ren  (bist[QUEUE_B].ren),
+    .b_bist_addr (bist[QUEUE_B].addr),
+    .b_bist_din  (bist[QUEUE_B].din[15:0]),
+    .b_bist_bm   ('1),
+    .scan_en     (scan_en)
+  );
+
+  function automatic logic [31:0] read_data(port_t port);
+    case (port)
+      LINE_BUFFER: return lb_dout;
+      BANK:        return bank_dout;
+      QUEUE_A:     return {16'h0, queue_a_dout};
+      default:     return {16'h0, queue_b_dout};
+    endcase
+  endfunction
+
+  function automatic string port_name(port_t port);
+    case (port)
+      LINE_BUFFER: return "line buffer";
+      BANK:        return "bank";
+      QUEUE_A:     return "queue port A";
+      default:     return "queue port B";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] data_mask(port_t port);
+    return port == LINE_BUFFER || port == BANK ? 32'hffff_ffff : 32'h0000_ffff;
+  endfunction
+
+  // The BIST enable of the macro behind a port; both queue ports share one.
+  function automatic void select_bist(port_t port, bit on);
+    case (port)
+      LINE_BUFFER: lb_bist_en = on;
+      BANK:        bank_bist_en = on;
+      default:     queue_bist_en = on;
+    endcase
+  endfunction
+
+  // One clock cycle: the request is set at the falling edge, taken at the rising edge, and the
+  // outputs are read at the next falling edge.
+  task automatic step(port_t port, bit use_bist, bit write, bit read, int address, logic [31:0] data);
+    request_t request;
+    request.men = write || read;
+    request.wen = write;
+    request.ren = read;
+    request.addr = 9'(address);
+    request.din = data & data_mask(port);
+    functional = '{default: IDLE};
+    bist = '{default: IDLE};
+    if (use_bist) bist[port] = request;
+    else functional[port] = request;
+    @(negedge clk);
+    functional = '{default: IDLE};
+    bist = '{default: IDLE};
+  endtask
+
+  // Each case has words of its own, so that a write that slipped through in one case cannot pass
+  // for the data of another.
+  function automatic logic [31:0] word(int which, int index);
+    return 32'h5a00_0000 | (32'(which) << 16) | (32'(index) << 8) | 32'(8'hc3 ^ 8'(17 * which + index));
+  endfunction
+
+  task automatic hold_case(port_t port, bit use_bist);
+    string name;
+    int which;
+    int base;
+    logic [31:0] mask;
+    logic [31:0] last_read;
+    int errors_before;
+
+    errors_before = errors;
+    name = {port_name(port), use_bist ? ", BIST" : ""};
+    which = 2 * int'(port) + int'(use_bist);
+    base = 16 * which;
+    mask = data_mask(port);
+    select_bist(port, use_bist);
+    @(negedge clk);
+
+    // two words written and one read with scan_en low
+    step(port, use_bist, 1'b1, 1'b0, base, word(which, 0));
+    step(port, use_bist, 1'b1, 1'b0, base + 1, word(which, 1));
+    step(port, use_bist, 1'b0, 1'b1, base + 1, 0);
+    last_read = word(which, 1) & mask;
+    check(read_data(port) === last_read, $sformatf("%s: read with scan_en low gives %h, not %h", name,
+                                                   read_data(port), last_read));
+
+    // With scan_en high a write, a write with read and two reads must change neither the words nor
+    // the output.
+    scan_en = 1'b1;
+    step(port, use_bist, 1'b1, 1'b0, base, word(which, 8));
+    check(read_data(port) === last_read, $sformatf("%s: output %h after a write with scan_en high", name,
+                                                   read_data(port)));
+    step(port, use_bist, 1'b1, 1'b1, base + 1, word(which, 9));
+    check(read_data(port) === last_read, $sformatf("%s: output %h after a write with read with scan_en high", name,
+                                                   read_data(port)));
+    step(port, use_bist, 1'b0, 1'b1, base, 0);
+    check(read_data(port) === last_read, $sformatf("%s: output %h after a read with scan_en high", name,
+                                                   read_data(port)));
+    step(port, use_bist, 1'b1, 1'b0, base + 2, word(which, 10));
+    step(port, use_bist, 1'b0, 1'b1, base + 2, 0);
+    check(read_data(port) === last_read, $sformatf("%s: output %h after a write and a read of a new word with scan_en high",
+                                                   name, read_data(port)));
+
+    // The first access after scan_en falls is a write, in the same cycle, and the next a read.
+    scan_en = 1'b0;
+    step(port, use_bist, 1'b1, 1'b0, base + 3, word(which, 3));
+    check(read_data(port) === last_read, $sformatf("%s: output %h after the first write with scan_en low", name,
+                                                   read_data(port)));
+    step(port, use_bist, 1'b0, 1'b1, base + 3, 0);
+    check(read_data(port) === (word(which, 3) & mask), $sformatf("%s: the write in the first cycle after scan_en fell reads back as %h, not %h",
+                                                               name, read_data(port), word(which, 3) & mask));
+
+    // The words written before scan_en rose are unchanged, and the held write at base + 2 never landed.
+    for (int index = 0; index < 2; index++) begin
+      step(port, use_bist, 1'b0, 1'b1, base + index, 0);
+      check(read_data(port) === (word(which, index) & mask), $sformatf("%s: word %0d reads %h after scan_en, not %h",
+                                                                     name, base + index, read_data(port),
+                                                                     word(which, index) & mask));
+    end
+    step(port, use_bist, 1'b0, 1'b1, base + 2, 0);
+    check(read_data(port) !== (word(which, 10) & mask), $sformatf("%s: word %0d holds the data written while scan_en was high",
+                                                                name, base + 2));
+
+    select_bist(port, 1'b0);
+    $display("%s: %0d errors", name, errors - errors_before);
+  endtask
+
+  initial begin
+    string test;
+    port_t first;
+    port_t last;
+
+    if (!$value$plusargs("test=%s", test)) test = "all";
+    case (test)
+      "all":         begin first = LINE_BUFFER; last = QUEUE_B; end
+      "line_buffer": begin first = LINE_BUFFER; last = LINE_BUFFER; end
+      "bank":        begin first = BANK; last = BANK; end
+      "queue":       begin first = QUEUE_A; last = QUEUE_B; end
+      default: begin
+        $display("BENCH FAIL unknown test %s", test);
+        $error("unknown test");
+        $finish;
+      end
+    endcase
+
+    repeat (2) @(negedge clk);
+    for (int port = int'(first); port <= int'(last); port++) begin
+      hold_case(port_t'(port), 1'b0);
+      hold_case(port_t'(port), 1'b1);
+    end
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d errors", errors);
+      $error("SRAM enables not held while scan_en is high");
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #20us;
+    $display("BENCH FAIL watchdog");
+    $error("watchdog");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/wrappers_tb.sv b/tests/unit/wrappers_tb.sv
index 5285473..d498743 100644
--- a/tests/unit/wrappers_tb.sv
+++ b/tests/unit/wrappers_tb.sv
@@ -93,6 +93,7 @@ module wrappers_tb;
   logic [8:0]  b_bist_addr = '0;
   logic [15:0] b_bist_din = '0;
   logic [15:0] b_bist_bm = '1;
+  logic        scan_en = 1'b0;
 
   sram_2p_512x16 u_ram (.*);
 
