// The queue case at the block's ports, where the anchor queue reaches its 512 limit
`timescale 1ns / 1ps

module truss_lse_queue_tb;
  import truss_pkg::*;

  localparam real PIX_PERIOD_NS = 10.0;
  localparam real PIX_OFFSET_NS = 2.3;
  localparam real RESET_NS = 160.0;
  localparam int BEAT_LIMIT = 16384;
  localparam int WORD_LIMIT = 1024;
  localparam logic [11:0] BEAT_END = 12'hfff;
  localparam logic [63:0] WORD_END = '1;
  localparam logic [63:0] ZERO_TRAILER = 64'h8001_0000_0000_0000;
  localparam real WATCHDOG_NS = 1000000.0;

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

  // Case data, one frame
  logic [11:0] beats [BEAT_LIMIT];
  logic [63:0] words [WORD_LIMIT];
  int beat_count = 0;
  int segment_count = 0;
  logic [63:0] trailer;

  task automatic load_case(string name);
    for (int i = 0; i < BEAT_LIMIT; i++) beats[i] = BEAT_END;
    for (int i = 0; i < WORD_LIMIT; i++) words[i] = WORD_END;
    $readmemh({"tests/cases/", name, ".beats"}, beats);
    $readmemh({"tests/cases/", name, ".words"}, words);
    while (beat_count < BEAT_LIMIT && beats[beat_count] !== BEAT_END) beat_count++;
    while (segment_count < WORD_LIMIT && words[segment_count][63:62] == 2'b01) segment_count++;
    trailer = words[segment_count];
    if (beat_count == 0 || beat_count == BEAT_LIMIT || $isunknown(trailer) || trailer[63:62] != 2'b10
        || words[segment_count + 1] !== WORD_END) begin
      $display("BENCH FAIL case %s is not one frame of beats and words", name);
      $finish;
    end
    $display("case %s: %0d beats, %0d segment words", name, beat_count, segment_count);
  endtask

  // Pixel source, handshake decided at the falling edge
  int idle_percent = 20;
  int next_beat = 0;
  bit beat_taken = 1'b0;

  always @(negedge clk_pix) begin
    beat_taken = s_pix_tvalid && s_pix_tready;
  end

  always @(posedge clk_pix) begin
    #1.0;
    if (beat_taken) begin
      next_beat++;
      beat_taken = 1'b0;
      s_pix_tvalid = 1'b0;
    end
    if (!s_pix_tvalid && rst_pix_n && next_beat < beat_count && ($urandom % 100) >= idle_percent) begin
      {s_pix_tuser, s_pix_tlast, s_pix_tdata} = beats[next_beat][9:0];
      s_pix_tvalid = 1'b1;
    end
  end

  // Segment sink
  int ready_percent = 100;
  int ready_hold = 0;
  int core_cycle = 0;
  bit expect_zero = 1'b1;
  bit taken [WORD_LIMIT];
  int segments_seen = 0;
  int trailers_seen = 0;
  logic [64:0] held = '0;
  bit holding = 1'b0;

  always @(posedge clk_core) begin
    #(core_period_ns / 8.0);
    core_cycle++;
    m_seg_tready = ($urandom % 100) < ready_percent && (ready_hold == 0 || (core_cycle / ready_hold) % 2 == 1);
  end

  always @(negedge clk_core) begin
    if (holding && (!m_seg_tvalid || {m_seg_tlast, m_seg_tdata} !== held)) begin
      fail("m_seg word changed or fell before it was taken");
    end
    holding = m_seg_tvalid && !m_seg_tready;
    held = {m_seg_tlast, m_seg_tdata};
    if (m_seg_tvalid && m_seg_tready) take_word(m_seg_tdata, m_seg_tlast);
  end

  // Words of a frame in any order, the trailer last and exact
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

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog after %0.0f ns, %0d beats taken, %0d words", WATCHDOG_NS, next_beat, segments_seen);
    $finish;
  end

  // Runs
  initial begin
    string test_name = "ready";
    string case_name = "queue";
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case(case_name);

    case (test_name)
      "ready": ready_percent = 100;
      // m_seg_tready low for 1,500 cycles in every 3,000 and high in half of the others, so the
      // output fills and the walk engine freezes. No result may change.
      "pressure": begin
        ready_percent = 50;
        ready_hold = 1500;
      end
      default: begin
        $display("BENCH FAIL unknown run '%s'", test_name);
        $finish;
      end
    endcase

    #(RESET_NS);
    @(posedge clk_core);
    #(core_period_ns / 8.0);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;

    while (trailers_seen == 0) @(posedge clk_core);
    // Nothing may follow the trailer
    repeat (2000) @(posedge clk_core);
    if (trailers_seen != 1 || segments_seen != segment_count || next_beat != beat_count) begin
      fail($sformatf("%0d trailers, %0d of %0d segment words, %0d of %0d beats", trailers_seen, segments_seen,
                     segment_count, next_beat, beat_count));
    end

    $display("%0d beats taken, %0d segment words, trailer %h at %0.0f ns", next_beat, segments_seen, trailer, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
