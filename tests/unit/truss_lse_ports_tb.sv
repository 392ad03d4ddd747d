// Port-level cases that the top-level testbench leaves out: long configuration runs and test mode
`timescale 1ns / 1ps

module truss_lse_ports_tb;
  import truss_pkg::*;

  localparam real PIX_PERIOD_NS = 10.0;
  localparam real PIX_OFFSET_NS = 2.3;
  localparam real RESET_NS = 160.0;
  localparam int BEAT_LIMIT = 16384;
  localparam int WORD_LIMIT = 1024;
  localparam logic [11:0] BEAT_END = 12'hfff;
  localparam logic [63:0] WORD_END = '1;
  localparam logic [63:0] ZERO_TRAILER = 64'h8001_0000_0000_0000;
  localparam real WATCHDOG_NS = 2000000.0;

  // Ports
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic [7:0] s_pix_tdata = 8'h00;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tready;
  logic s_pix_tlast = 1'b0;
  logic s_pix_tuser = 1'b0;
  logic [63:0] m_seg_tdata;
  logic m_seg_tvalid;
  logic m_seg_tready = 1'b0;
  logic m_seg_tlast;
  logic [143:0] feed_in = '0;
  logic [143:0] feed_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  truss_lse dut (.*);

  string test_name = "";
  int errors = 0;

  function automatic void fail(string message);
    if (errors < 10) $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // Clocks
  real core_period_ns = 7.692;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) clk_core = !clk_core;
    end
  end

  initial begin
    #(PIX_OFFSET_NS);
    forever begin
      #(PIX_PERIOD_NS / 2.0) clk_pix = !clk_pix;
    end
  end

  int core_edges = 0;
  int pix_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_pix) pix_edges++;

  // Case data
  logic [11:0] beats [BEAT_LIMIT];
  logic [63:0] words [WORD_LIMIT];
  int beat_count = 0;
  int segment_count = 0;
  int packet_start = -1;
  logic [63:0] trailer;

  task automatic load_case(string name);
    int run;
    for (int i = 0; i < BEAT_LIMIT; i++) beats[i] = BEAT_END;
    for (int i = 0; i < WORD_LIMIT; i++) words[i] = WORD_END;
    $readmemh({"tests/cases/", name, ".beats"}, beats);
    $readmemh({"tests/cases/", name, ".words"}, words);

    while (beat_count < BEAT_LIMIT && beats[beat_count] !== BEAT_END) beat_count++;
    run = 0;
    for (int i = 0; i < beat_count && packet_start < 0; i++) begin
      if (!beats[i][9]) begin
        run = 0;
      end else if (!beats[i][8]) begin
        run++;
      end else begin
        if (run == 7) packet_start = i - 7;
        run = 0;
      end
    end

    // One frame: its segment words, then its trailer
    while (segment_count < WORD_LIMIT && words[segment_count][63:62] == 2'b01) segment_count++;
    trailer = words[segment_count];
    if (beat_count == 0 || beat_count == BEAT_LIMIT || packet_start < 0 || trailer[63:62] != 2'b10
        || words[segment_count + 1] !== WORD_END) begin
      $display("BENCH FAIL case %s is not one frame of beats and words", name);
      $finish;
    end
    $display("case %s: %0d beats, %0d segment words", name, beat_count, segment_count);
  endtask

  // Pixel source
  // The handshake is decided at the falling edge, where valid, data and ready
  // all hold the values that the next rising edge takes.
  logic [9:0] source [$];
  int idle_percent = 20;
  bit beat_taken = 1'b0;
  int beats_accepted = 0;

  always @(negedge clk_pix) begin
    beat_taken = s_pix_tvalid && s_pix_tready;
  end

  always @(posedge clk_pix) begin
    #1.0;
    if (beat_taken) begin
      void'(source.pop_front());
      beats_accepted++;
      beat_taken = 1'b0;
      s_pix_tvalid = 1'b0;
    end
    if (!s_pix_tvalid && source.size() > 0 && ($urandom % 100) >= idle_percent) begin
      {s_pix_tuser, s_pix_tlast, s_pix_tdata} = source[0];
      s_pix_tvalid = 1'b1;
    end
  end

  task automatic push_beats(int first, int last);
    for (int i = first; i < last; i++) source.push_back(beats[i][9:0]);
  endtask

  task automatic push_packet(int length, bit tlast_at_end, logic [7:0] filler);
    for (int i = 0; i < length; i++) begin
      logic [9:0] beat;
      if (i % 16 < 8) beat = beats[packet_start + i % 16][9:0];
      else beat = {2'b10, filler};
      beat[8] = tlast_at_end && (i == length - 1);
      source.push_back(beat);
    end
  endtask

  // One line of the case's first pixels, tlast on its last pixel
  task automatic push_line();
    for (int i = 0; i < LINE_WIDTH; i++) begin
      source.push_back({2'b00, beats[packet_start + 8 + i][7:0]});
    end
    source[$][8] = 1'b1;
  endtask

  // Segment sink
  int ready_percent = 70;
  bit expect_zero = 1'b1;
  bit taken [WORD_LIMIT];
  int segments_seen = 0;
  int trailers_seen = 0;
  logic [64:0] held = '0;
  bit holding = 1'b0;
  int first_valid_edge = -1;

  always @(posedge clk_core) begin
    #(core_period_ns / 8.0);
    m_seg_tready = ($urandom % 100) < ready_percent;
  end

  always @(negedge clk_core) begin
    if (rst_core_n && m_seg_tvalid && first_valid_edge < 0) first_valid_edge = core_edges;
    if (holding && (!m_seg_tvalid || {m_seg_tlast, m_seg_tdata} !== held)) begin
      fail("m_seg word changed or fell before it was taken");
    end
    holding = m_seg_tvalid && !m_seg_tready;
    held = {m_seg_tlast, m_seg_tdata};
    if (m_seg_tvalid && m_seg_tready) take_word(m_seg_tdata, m_seg_tlast);
  end

  function automatic void take_word(logic [63:0] word, logic last);
    bit found;
    if (expect_zero) begin
      if (word !== ZERO_TRAILER || last !== 1'b1) fail($sformatf("first word after reset is %h, not the zero trailer", word));
      expect_zero = 1'b0;
      return;
    end
    if (last !== (word[63:62] == 2'b10)) fail($sformatf("m_seg_tlast is %b on %h", last, word));
    if (word[63:62] == 2'b10) begin
      trailers_seen++;
      if (word !== trailer) fail($sformatf("trailer %h, expected %h", word, trailer));
      if (segments_seen != segment_count) fail($sformatf("trailer after %0d of %0d segment words", segments_seen, segment_count));
      return;
    end
    found = 1'b0;
    for (int i = 0; i < segment_count && !found; i++) begin
      if (!taken[i] && words[i] === word) begin
        taken[i] = 1'b1;
        found = 1'b1;
      end
    end
    if (!found) fail($sformatf("segment word %h is not expected", word));
    segments_seen++;
  endfunction

  // Resets, released an eighth of a core period after a core edge
  task automatic reset_both(bit test);
    @(posedge clk_core);
    #(core_period_ns / 8.0);
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    #0.1;
    if (s_pix_tready !== 1'b0 || m_seg_tvalid !== 1'b0) fail("ready or valid high in reset");
    #(RESET_NS / 2.0);
    test_mode = test;
    #(RESET_NS / 2.0);
    @(posedge clk_core);
    #(core_period_ns / 8.0);
    expect_zero = 1'b1;
    first_valid_edge = -1;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
  endtask

  // Cycles from a release to the zero trailer, and s_pix_tready within 8 clk_pix cycles
  task automatic release_delay(output int edges);
    int release_edge;
    int release_pix;
    release_edge = core_edges;
    release_pix = pix_edges;
    while (!s_pix_tready && pix_edges - release_pix < 8) @(posedge clk_pix);
    #0.1;
    if (!s_pix_tready) fail("s_pix_tready still low 8 clk_pix cycles after the release");
    while (first_valid_edge < 0 && core_edges - release_edge < 100) @(posedge clk_core);
    edges = first_valid_edge - release_edge;
    while (expect_zero && core_edges - release_edge < 200) @(posedge clk_core);
    if (expect_zero) fail("no zero trailer after the release");
  endtask

  task automatic send_case();
    segments_seen = 0;
    trailers_seen = 0;
    for (int i = 0; i < segment_count; i++) taken[i] = 1'b0;
    push_beats(0, beat_count);
    while (trailers_seen == 0) @(posedge clk_core);
    // Nothing may follow the trailer
    repeat (2000) @(posedge clk_core);
    if (trailers_seen != 1 || segments_seen != segment_count) begin
      fail($sformatf("%0d trailers and %0d of %0d segment words", trailers_seen, segments_seen, segment_count));
    end
    if (source.size() != 0) fail($sformatf("%0d beats not taken", source.size()));
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog after %0.0f ns, %0d beats taken, %0d words", WATCHDOG_NS, beats_accepted, segments_seen);
    $finish;
  end

  // Runs
  initial begin
    int seed = 1;
    int functional_delay;
    int test_delay;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case("small");

    case (test_name)
      // Runs of tuser beats longer than a packet, each opened by the case's
      // own packet, with pixels after them. The 24-beat run repeats the
      // packet in beats 17 to 24, where a beat counter that wrapped instead
      // of stopping at eight would take it. All must be dropped.
      "long_packet": begin
        reset_both(1'b0);
        release_delay(functional_delay);
        push_packet(9, 1'b1, 8'h00);
        push_line();
        push_packet(24, 1'b1, 8'h5a);
        push_line();
        push_packet(10, 1'b0, 8'ha5);
        push_line();
        send_case();
      end

      // Test mode bypasses both reset synchronizers, so the zero trailer comes
      // exactly two core cycles earlier after the same release, and frames go
      // through as in functional mode.
      "test_mode": begin
        reset_both(1'b0);
        release_delay(functional_delay);
        reset_both(1'b1);
        release_delay(test_delay);
        $display("zero trailer valid %0d core edges after the release, %0d in test mode", functional_delay, test_delay);
        if (test_delay != functional_delay - 2) fail("test mode does not pass the reset pin straight through");
        send_case();
      end

      default: begin
        $display("BENCH FAIL unknown run '%s'", test_name);
        $finish;
      end
    endcase

    $display("%0d beats taken, %0d segment words, %0d trailers", beats_accepted, segments_seen, trailers_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
