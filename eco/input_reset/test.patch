diff --git a/tests/unit/README.rst b/tests/unit/README.rst
index c0fd2c9..39336c7 100644
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -436,6 +436,75 @@ every RTL file from the simulator's data of a coverage check run, with every
 instance of a module counted as one. It leaves exclusions and constant
 functions in, so its totals can be a few points above the check's own.
 
+Pixel input across core resets
+------------------------------
+
+``truss_lse_input_reset_tb.sv`` checks at the ports that a reset of the core
+alone loses no beat that the block has taken. The source offers a beat at
+every ``clk_pix`` edge and sends beats with ``s_pix_tuser`` low between
+frames. In each round ``rst_core_n`` falls between two ``clk_pix`` edges, and
+the configuration packet of the case's first frame is offered from the next
+edge on, so the beats taken while ``rst_core_n`` is low are the packet's
+first. The rest of the packet and the frame follow the release. A lost beat
+leaves a short packet, which the block discards together with its frame, so
+the round passes only when the zero trailer comes first and the frame's
+segment words (in any order) and its trailer then match the case exactly.
+
+Every run also checks that ``s_pix_tready`` is low from the fourth edge of a
+core reset, so at most three beats are taken in it, and that it is sampled
+high at the eighth ``clk_pix`` edge after the release at the latest. While
+``mbist_en`` is high and the core is out of reset, ``s_pix_tready`` and
+``m_seg_tvalid`` must stay low. A held word must not change, and
+``mbist_done`` and ``mbist_fail`` must be low outside BIST mode. Each round
+prints the fall's offset after the ``clk_pix`` edge, the reset length, the
+beats taken in the reset and the edge at which ``s_pix_tready`` was seen high.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Plusarg
+     - Effect
+   * - ``+test=core_reset``
+     - ``rst_core_n`` alone, with the falls spread over the ``clk_pix``
+       period. Every second reset is held 160 ns and the others 160 to
+       400 ns. Every third falls 100 to 600 beats into a frame, so that the
+       FIFO still holds pixels that the core must drop after the release.
+   * - ``+test=mbist_exit``
+     - four rounds that start BIST with both resets, run it for 300 to
+       3,000 cycles and leave it by ``rst_core_n`` with ``mbist_en`` falling
+       0, 1, 2 or 3 ``clk_pix`` cycles later. The packet's first beat waits
+       through BIST, and any beat taken while ``rst_core_n`` is low fails the
+       run.
+   * - ``+test=mbist_entry``
+     - a frame, then four rounds that enter BIST by ``rst_core_n`` with
+       ``mbist_en`` rising 0 to 3 cycles later and leave it as above. The
+       beats taken at the entry must stay in the FIFO through BIST. The first
+       round runs BIST to ``mbist_done`` with ``mbist_fail`` low, and the
+       others end it after 300 to 3,000 cycles.
+   * - ``+test=all``
+     - the three runs above one after another, each from a reset of both
+       domains
+   * - ``+rounds=N``
+     - rounds of ``core_reset`` (12 by default)
+   * - ``+case=NAME``
+     - the case whose first frame is sent, ``full`` (one line) by default
+   * - ``+seed=N``
+     - random seed
+
+The bench exists only in the release 1.4 copy under build/eco/input_reset,
+and its file list ``tests/unit/truss_lse_input_reset.f``, with the SRAM models
+of the walk engine bench, is relative to that folder. The release 1.4
+sign-off configuration registers it under ``[[extra_bench]]`` with
+``+test=all``. In the copy every run passes in Verilator and in the
+simulator. Three beats are taken in every core reset that is not a BIST exit,
+and ``s_pix_tready`` is seen high at edge 6, 7 or 8 (60 rounds with
+``+seed=9``). Verilator takes 0.9, 0.6 and 1.7 s for ``core_reset``,
+``mbist_exit`` and ``mbist_entry`` (291, 163 and 544 us simulated), and 4.0 s
+for ``all``, and the simulator about as long. On the release 1.2 copy every
+run fails. Every frame sent across a core reset is lost, and the BIST exit
+takes two beats while ``rst_core_n`` is low when ``mbist_en`` falls with it
+and one when it falls a cycle later.
+
 Memory BIST on faulty memories
 ------------------------------
 
diff --git a/tests/unit/truss_lse_input_reset.f b/tests/unit/truss_lse_input_reset.f
new file mode 100644
index 0000000..94e37a6
--- /dev/null
+++ b/tests/unit/truss_lse_input_reset.f
@@ -0,0 +1,26 @@
+rtl/truss_pkg.sv
+rtl/clock_gate.sv
+rtl/reset_sync.sv
+rtl/sync_cell.sv
+rtl/sram_256x32.sv
+rtl/sram_512x32.sv
+rtl/sram_2p_512x16.sv
+rtl/feed_pipe.sv
+rtl/pix_fifo.sv
+rtl/frame_control.sv
+rtl/gauss5.sv
+rtl/sobel3.sv
+rtl/front_end.sv
+rtl/band_writer.sv
+rtl/band_buffer.sv
+rtl/anchor_fifo.sv
+rtl/anchor_scanner.sv
+rtl/bank_crossbar.sv
+rtl/walk_lane.sv
+rtl/line_fitter.sv
+rtl/walk_control.sv
+rtl/walk_engine.sv
+rtl/segment_output.sv
+rtl/mbist_controller.sv
+rtl/truss_lse.sv
+tests/unit/truss_lse_input_reset_tb.sv
diff --git a/tests/unit/truss_lse_input_reset_tb.sv b/tests/unit/truss_lse_input_reset_tb.sv
new file mode 100644
index 0000000..8917ec1
--- /dev/null
+++ b/tests/unit/truss_lse_input_reset_tb.sv
@@ -0,0 +1,520 @@
+// Pixel input across core resets and memory BIST changes, with a beat offered at every clk_pix edge
+`timescale 1ns / 1ps
+
+module truss_lse_input_reset_tb;
+  import truss_pkg::*;
+
+  localparam real PIX_PERIOD_NS = 10.0;
+  localparam real PIX_OFFSET_NS = 2.3;
+  localparam real RESET_NS = 160.0;
+  localparam int BEAT_LIMIT = 65536;
+  localparam int WORD_LIMIT = 4096;
+  localparam logic [11:0] BEAT_END = 12'hfff;
+  localparam logic [63:0] WORD_END = '1;
+  localparam logic [63:0] ZERO_TRAILER = 64'h8001_0000_0000_0000;
+  localparam int FALL_EDGES = 3;
+  localparam int READY_EDGES = 8;
+  localparam int BIST_CYCLES = 51210;
+  localparam real FRAME_WAIT_NS = 50000.0;
+  localparam real WATCHDOG_NS = 3000000.0;
+
+  // Ports
+  logic clk_core = 1'b0;
+  logic clk_pix = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_pix_n = 1'b0;
+  logic [7:0] s_pix_tdata = 8'h00;
+  logic s_pix_tvalid = 1'b0;
+  logic s_pix_tready;
+  logic s_pix_tlast = 1'b0;
+  logic s_pix_tuser = 1'b0;
+  logic [63:0] m_seg_tdata;
+  logic m_seg_tvalid;
+  logic m_seg_tready = 1'b0;
+  logic m_seg_tlast;
+  logic [143:0] feed_in = '0;
+  logic [143:0] feed_out;
+  logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
+  logic [SCAN_CHAINS-1:0] scan_in = '0;
+  logic [SCAN_CHAINS-1:0] scan_out;
+  logic mbist_en = 1'b0;
+  logic mbist_done;
+  logic mbist_fail;
+
+  truss_lse dut (.*);
+
+  string test_name = "";
+  int errors = 0;
+
+  function automatic void fail(string message);
+    if (errors < 20) $display("ERROR %0.3f ns: %s", $realtime, message);
+    errors++;
+  endfunction
+
+  // Clocks
+  real core_period_ns = 7.692;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period_ns));
+    forever begin
+      #(core_period_ns / 2.0) clk_core = !clk_core;
+    end
+  end
+
+  initial begin
+    #(PIX_OFFSET_NS);
+    forever begin
+      #(PIX_PERIOD_NS / 2.0) clk_pix = !clk_pix;
+    end
+  end
+
+  // The case's first frame: its packet and pixels, its segment words and its trailer
+  logic [11:0] beats [BEAT_LIMIT];
+  logic [63:0] words [WORD_LIMIT];
+  logic [9:0] frame_beats [$];
+  logic [63:0] frame_words [$];
+  logic [63:0] frame_trailer;
+
+  task automatic load_frame(string name);
+    int first;
+    int run;
+    int height;
+    for (int i = 0; i < BEAT_LIMIT; i++) beats[i] = BEAT_END;
+    for (int i = 0; i < WORD_LIMIT; i++) words[i] = WORD_END;
+    $readmemh({"tests/cases/", name, ".beats"}, beats);
+    $readmemh({"tests/cases/", name, ".words"}, words);
+
+    first = -1;
+    run = 0;
+    for (int i = 0; i < BEAT_LIMIT && beats[i] !== BEAT_END && first < 0; i++) begin
+      if (!beats[i][9]) begin
+        run = 0;
+      end else if (!beats[i][8]) begin
+        run++;
+      end else begin
+        if (run == 7 && {beats[i][1:0], beats[i - 1][7:0]} != 10'd0) first = i - 7;
+        run = 0;
+      end
+    end
+    if (first < 0) begin
+      $display("BENCH FAIL case %s has no complete configuration packet", name);
+      $finish;
+    end
+
+    height = {beats[first + 7][1:0], beats[first + 6][7:0]};
+    for (int i = first; i < first + 8 + height * LINE_WIDTH; i++) begin
+      if (i >= BEAT_LIMIT || beats[i] === BEAT_END) begin
+        $display("BENCH FAIL case %s ends inside its first frame", name);
+        $finish;
+      end
+      frame_beats.push_back(beats[i][9:0]);
+    end
+    while (frame_words.size() < WORD_LIMIT && words[frame_words.size()][63:62] == 2'b01) begin
+      frame_words.push_back(words[frame_words.size()]);
+    end
+    frame_trailer = words[frame_words.size()];
+    if (frame_trailer[63:62] != 2'b10 || frame_trailer[48]) begin
+      $display("BENCH FAIL case %s has no uncut trailer after its first frame's words", name);
+      $finish;
+    end
+    $display("case %s, first frame: %0d lines, %0d beats, %0d segment words, trailer %h", name, height,
+             frame_beats.size(), frame_words.size(), frame_trailer);
+  endtask
+
+  // Pixel source
+  // A beat is offered at every edge and held until it is taken. With no frame to send the source offers beats
+  // with tuser low, which the block drops between frames. The beat taken at an edge is decided by the ready that
+  // the edge samples.
+  logic [9:0] stream [$];
+  bit offering_filler = 1'b0;
+  bit restart_source = 1'b1;
+  bit powered = 1'b0;
+  bit leaving_bist = 1'b0;
+  bit sampled_taken = 1'b0;
+  logic sampled_ready = 1'b0;
+  int reset_edges = 0;
+  int beats_taken = 0;
+  int beats_in_reset = 0;
+  event pix_sampled;
+
+  always @(posedge clk_pix) begin
+    sampled_ready = s_pix_tready;
+    sampled_taken = s_pix_tvalid && sampled_ready === 1'b1;
+    if (!rst_core_n) reset_edges++;
+
+    // Ready in resets and BIST
+    if (powered && sampled_ready !== 1'b0) begin
+      if (sampled_ready !== 1'b1) begin
+        fail("s_pix_tready unknown");
+      end else if (!rst_pix_n) begin
+        fail("s_pix_tready high while rst_pix_n is low");
+      end else if (!rst_core_n && leaving_bist) begin
+        fail($sformatf("beat taken at clk_pix edge %0d of the core reset that leaves BIST", reset_edges));
+      end else if (!rst_core_n && reset_edges > FALL_EDGES) begin
+        fail($sformatf("s_pix_tready still high at clk_pix edge %0d of a core reset", reset_edges));
+      end else if (rst_core_n && mbist_en) begin
+        fail("s_pix_tready high in BIST mode");
+      end
+    end
+
+    if (sampled_taken) begin
+      beats_taken++;
+      if (!rst_core_n) beats_in_reset++;
+      if (!offering_filler) void'(stream.pop_front());
+    end
+    ->pix_sampled;
+
+    #1.0;
+    if (sampled_taken || restart_source) begin
+      restart_source = 1'b0;
+      offering_filler = stream.size() == 0;
+      if (offering_filler) begin
+        {s_pix_tuser, s_pix_tlast, s_pix_tdata} = {1'b0, 1'($urandom), 8'($urandom)};
+      end else begin
+        {s_pix_tuser, s_pix_tlast, s_pix_tdata} = stream[0];
+      end
+      s_pix_tvalid = 1'b1;
+    end
+  end
+
+  // Segment sink
+  int ready_percent = 70;
+  bit expect_zero = 1'b1;
+  bit frame_pending = 1'b0;
+  bit trailer_seen = 1'b0;
+  bit word_taken [WORD_LIMIT];
+  int segments_seen = 0;
+  bit holding = 1'b0;
+  logic [64:0] held = '0;
+
+  always @(posedge clk_core) begin
+    if (powered) begin
+      if (holding && rst_core_n && (m_seg_tvalid !== 1'b1 || {m_seg_tlast, m_seg_tdata} !== held)) begin
+        fail("m_seg word changed or fell before it was taken");
+      end
+      if (!rst_core_n && m_seg_tvalid !== 1'b0) fail("m_seg_tvalid high while rst_core_n is low");
+      if (mbist_en && m_seg_tvalid !== 1'b0) fail("m_seg_tvalid high in BIST mode");
+      if (!mbist_en && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
+        fail($sformatf("mbist_done %b and mbist_fail %b outside BIST mode", mbist_done, mbist_fail));
+      end
+      if (m_seg_tvalid === 1'b1 && m_seg_tready) take_word(m_seg_tdata, m_seg_tlast);
+      holding = rst_core_n && m_seg_tvalid === 1'b1 && !m_seg_tready;
+      held = {m_seg_tlast, m_seg_tdata};
+    end
+
+    #(core_period_ns / 8.0);
+    m_seg_tready = ($urandom % 100) < ready_percent;
+  end
+
+  function automatic void take_word(logic [63:0] word, logic last);
+    bit found;
+    if (expect_zero) begin
+      if (word !== ZERO_TRAILER || last !== 1'b1) fail($sformatf("first word after a core reset is %h, not the zero trailer", word));
+      expect_zero = 1'b0;
+      return;
+    end
+    if (!frame_pending) begin
+      fail($sformatf("word %h while no frame is pending", word));
+      return;
+    end
+    if (last !== (word[63:62] == 2'b10)) fail($sformatf("m_seg_tlast is %b on %h", last, word));
+    if (word[63:62] == 2'b10) begin
+      if (word !== frame_trailer) begin
+        fail($sformatf("trailer %h (%0d walked, cut %b), expected %h (%0d walked)", word, word[19:0], word[48],
+                       frame_trailer, frame_trailer[19:0]));
+      end
+      if (segments_seen != frame_words.size()) begin
+        fail($sformatf("trailer after %0d of %0d segment words", segments_seen, frame_words.size()));
+      end
+      trailer_seen = 1'b1;
+      frame_pending = 1'b0;
+      return;
+    end
+    found = 1'b0;
+    for (int i = 0; i < frame_words.size() && !found; i++) begin
+      if (!word_taken[i] && frame_words[i] === word) begin
+        word_taken[i] = 1'b1;
+        found = 1'b1;
+      end
+    end
+    if (!found) fail($sformatf("segment word %h is not expected", word));
+    segments_seen++;
+  endfunction
+
+  function automatic void expect_frame();
+    frame_pending = 1'b1;
+    trailer_seen = 1'b0;
+    segments_seen = 0;
+    for (int i = 0; i < WORD_LIMIT; i++) word_taken[i] = 1'b0;
+  endfunction
+
+  // Resets
+  real offset_ns;
+  real hold_ns;
+  int ready_edge;
+  int reset_beats_total = 0;
+  int kept_beats_total = 0;
+
+  // Both resets for the minimum length, with the source restarting on the frame inside them
+  task automatic reset_both(bit bist);
+    @(pix_sampled);
+    #(PIX_PERIOD_NS / 2.0);
+    rst_core_n = 1'b0;
+    rst_pix_n = 1'b0;
+    reset_edges = 0;
+    expect_zero = 1'b1;
+    frame_pending = 1'b0;
+    stream = frame_beats;
+    restart_source = 1'b1;
+    #(RESET_NS / 2.0);
+    mbist_en = bist;
+    #(RESET_NS / 2.0);
+    rst_core_n = 1'b1;
+    rst_pix_n = 1'b1;
+    powered = 1'b1;
+  endtask
+
+  // rst_core_n falls offset_ns after a clk_pix edge. With the frame given, that edge must have taken a beat, and
+  // the frame's packet is offered from the next edge on, so the beats taken in the reset are its first.
+  task automatic core_fall(bit with_frame);
+    if (with_frame) begin
+      do @(pix_sampled); while (!sampled_taken);
+      stream = frame_beats;
+      expect_frame();
+    end else begin
+      @(pix_sampled);
+    end
+    #(offset_ns);
+    rst_core_n = 1'b0;
+    reset_edges = 0;
+    beats_in_reset = 0;
+    expect_zero = 1'b1;
+  endtask
+
+  // Release, and the clk_pix edge after it at which s_pix_tready is first sampled high
+  task automatic core_release();
+    rst_core_n = 1'b1;
+    leaving_bist = 1'b0;
+    ready_edge = 0;
+    do begin
+      @(pix_sampled);
+      ready_edge++;
+    end while (sampled_ready !== 1'b1 && ready_edge < 1000);
+    if (ready_edge > READY_EDGES) begin
+      fail($sformatf("s_pix_tready sampled high only at clk_pix edge %0d after the release", ready_edge));
+    end
+  endtask
+
+  // The frame's beats all taken, then its words and trailer
+  task automatic wait_frame(string round);
+    real deadline;
+    deadline = $realtime + 2.0 * PIX_PERIOD_NS * stream.size() + FRAME_WAIT_NS;
+    while (stream.size() > 0 && $realtime < deadline) @(pix_sampled);
+    if (stream.size() > 0) fail($sformatf("%s: %0d beats of the frame not taken", round, stream.size()));
+    deadline = $realtime + FRAME_WAIT_NS;
+    while (!trailer_seen && $realtime < deadline) @(posedge clk_core);
+    if (expect_zero) fail($sformatf("%s: no zero trailer after the release", round));
+    if (!trailer_seen) begin
+      fail($sformatf("%s: frame not processed, %0d of %0d segment words and no trailer %0.0f us after its last beat",
+                     round, segments_seen, frame_words.size(), FRAME_WAIT_NS / 1000.0));
+    end
+  endtask
+
+  function automatic string outcome(int errors_before);
+    return errors == errors_before ? "exact" : "wrong";
+  endfunction
+
+  function automatic real fall_offset(int round, int rounds);
+    real offset;
+    offset = (round + $urandom_range(999) / 1000.0) * PIX_PERIOD_NS / rounds;
+    if (offset < 0.05) offset = 0.05;
+    if (offset > PIX_PERIOD_NS - 0.05) offset = PIX_PERIOD_NS - 0.05;
+    return offset;
+  endfunction
+
+  function automatic real hold_length(int round);
+    if (round % 2 == 0) return RESET_NS;
+    return RESET_NS + $urandom_range(2400) / 10.0;
+  endfunction
+
+  // Both resets from any state, so that the runs can follow each other in one simulation
+  task automatic power_up();
+    rst_core_n = 1'b0;
+    rst_pix_n = 1'b0;
+    mbist_en = 1'b0;
+    expect_zero = 1'b1;
+    frame_pending = 1'b0;
+    stream.delete();
+    restart_source = 1'b1;
+    #(2.5 * RESET_NS);
+    rst_pix_n = 1'b1;
+    powered = 1'b1;
+    core_release();
+  endtask
+
+  // Runs
+  // Core resets alone at spread phases, every third one while a frame is on its way in
+  task automatic run_core_reset(int rounds);
+    int errors_before;
+    int lead;
+    string round_name;
+    string where;
+    power_up();
+    for (int round = 0; round < rounds; round++) begin
+      errors_before = errors;
+      offset_ns = fall_offset(round, rounds);
+      hold_ns = hold_length(round);
+      lead = 0;
+      if (round % 3 == 2) begin
+        lead = 100 + $urandom_range(500);
+        expect_frame();
+        stream = frame_beats;
+        while (stream.size() > frame_beats.size() - lead) @(pix_sampled);
+      end
+      core_fall(1'b1);
+      #(hold_ns);
+      reset_beats_total += beats_in_reset;
+      kept_beats_total += beats_in_reset;
+      if (beats_in_reset > FALL_EDGES) fail($sformatf("beats taken after rst_core_n fell: %0d", beats_in_reset));
+      core_release();
+      round_name = $sformatf("round %0d", round);
+      wait_frame(round_name);
+      where = lead > 0 ? $sformatf(" %0d beats into a frame", lead) : "";
+      $display("%s: rst_core_n fell %0.2f ns after a clk_pix edge%s, held %0.1f ns, beats taken in reset %0d, s_pix_tready high at edge %0d, frame %s",
+               round_name, offset_ns, where, hold_ns, beats_in_reset, ready_edge, outcome(errors_before));
+    end
+  endtask
+
+  // Both resets released in BIST, then a core reset with mbist_en falling 0 to 3 cycles into it
+  task automatic run_mbist_exit();
+    int errors_before;
+    int cycles;
+    string round_name;
+    power_up();
+    for (int delay = 0; delay < 4; delay++) begin
+      errors_before = errors;
+      reset_both(1'b1);
+      cycles = 300 + $urandom_range(2700);
+      repeat (cycles) @(posedge clk_core);
+
+      offset_ns = fall_offset(delay, 4);
+      hold_ns = hold_length(delay);
+      leaving_bist = 1'b1;
+      core_fall(1'b0);
+      expect_frame();
+      #(delay * PIX_PERIOD_NS);
+      mbist_en = 1'b0;
+      #(hold_ns - delay * PIX_PERIOD_NS);
+      reset_beats_total += beats_in_reset;
+      if (beats_in_reset != 0) fail($sformatf("beats taken while rst_core_n was low: %0d", beats_in_reset));
+      core_release();
+      round_name = $sformatf("exit %0d", delay);
+      wait_frame(round_name);
+      $display("%s: BIST for %0d cycles, rst_core_n fell %0.2f ns after a clk_pix edge, mbist_en at clk_pix cycle %0d of the reset, held %0.1f ns, beats taken in reset %0d, s_pix_tready high at edge %0d, frame %s",
+               round_name, cycles, offset_ns, delay, hold_ns, beats_in_reset, ready_edge, outcome(errors_before));
+    end
+  endtask
+
+  // A frame, then BIST entered by a core reset with mbist_en rising 0 to 3 cycles into it, and left again
+  task automatic run_mbist_entry();
+    int errors_before;
+    int entry_beats;
+    int cycles;
+    string round_name;
+    power_up();
+    expect_frame();
+    stream = frame_beats;
+    wait_frame("first frame");
+
+    for (int delay = 0; delay < 4; delay++) begin
+      errors_before = errors;
+      offset_ns = fall_offset(delay, 4);
+      core_fall(1'b1);
+      #(delay * PIX_PERIOD_NS);
+      mbist_en = 1'b1;
+      #(RESET_NS - delay * PIX_PERIOD_NS);
+      entry_beats = beats_in_reset;
+      reset_beats_total += entry_beats;
+      kept_beats_total += entry_beats;
+      if (entry_beats > FALL_EDGES) fail($sformatf("beats taken after rst_core_n fell: %0d", entry_beats));
+      rst_core_n = 1'b1;
+
+      // First BIST to the end, the others cut short
+      cycles = 0;
+      if (delay == 0) begin
+        while (mbist_done !== 1'b1 && cycles < BIST_CYCLES + 100) begin
+          @(posedge clk_core);
+          cycles++;
+        end
+        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
+          fail($sformatf("mbist_done %b and mbist_fail %b %0d cycles into BIST", mbist_done, mbist_fail, cycles));
+        end
+      end else begin
+        cycles = 300 + $urandom_range(2700);
+        repeat (cycles) @(posedge clk_core);
+      end
+
+      offset_ns = fall_offset(3 - delay, 4);
+      leaving_bist = 1'b1;
+      core_fall(1'b0);
+      #((3 - delay) * PIX_PERIOD_NS);
+      mbist_en = 1'b0;
+      #(RESET_NS - (3 - delay) * PIX_PERIOD_NS);
+      reset_beats_total += beats_in_reset;
+      if (beats_in_reset != 0) fail($sformatf("beats taken while rst_core_n was low: %0d", beats_in_reset));
+      core_release();
+      round_name = $sformatf("entry %0d", delay);
+      wait_frame(round_name);
+      $display("%s: mbist_en rose at clk_pix cycle %0d of the reset, beats taken %0d, BIST for %0d cycles, mbist_en fell at cycle %0d of the next reset, beats taken %0d, s_pix_tready high at edge %0d, frame %s",
+               round_name, delay, entry_beats, cycles, 3 - delay, beats_in_reset, ready_edge, outcome(errors_before));
+    end
+  endtask
+
+  // Watchdog
+  initial begin
+    #(WATCHDOG_NS);
+    $display("BENCH FAIL watchdog after %0.0f ns, %0d beats taken", WATCHDOG_NS, beats_taken);
+    $finish;
+  end
+
+  initial begin
+    int seed;
+    int rounds;
+    string case_name;
+    seed = 1;
+    rounds = 12;
+    case_name = "full";
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("rounds=%d", rounds));
+    void'($value$plusargs("case=%s", case_name));
+    void'($urandom(seed));
+    load_frame(case_name);
+
+    case (test_name)
+      "core_reset": run_core_reset(rounds);
+      "mbist_exit": run_mbist_exit();
+      "mbist_entry": run_mbist_entry();
+      "all": begin
+        run_core_reset(rounds);
+        run_mbist_exit();
+        run_mbist_entry();
+      end
+      default: begin
+        $display("BENCH FAIL unknown run '%s'", test_name);
+        $finish;
+      end
+    endcase
+
+    if (test_name != "mbist_exit" && kept_beats_total == 0) fail("no beat was taken in a core reset that keeps it");
+    $display("%0d beats taken, %0d of them while rst_core_n was low", beats_taken, reset_beats_total);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
