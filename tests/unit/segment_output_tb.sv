// Unit testbench of segment_output with modelled lanes and walk engine
`timescale 1ns/1ps

module segment_output_tb;
  import truss_pkg::*;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                mbist_en = 1'b0;
  logic [LANES-1:0]    seg_valid;
  logic [LANES-1:0]    seg_ready;
  logic [64*LANES-1:0] seg_word;
  logic [LANES-1:0]    fitter_busy;
  logic [LANES-1:0]    fitter_full_soon = '0;
  logic                half_done = 1'b0;
  logic [19:0]         half_done_pixels = '0;
  logic [27:0]         half_done_cycles = '0;
  logic                half_done_last = 1'b0;
  logic                half_done_cut = 1'b0;
  logic                freeze;
  logic                output_idle;
  logic [63:0]         m_seg_tdata;
  logic                m_seg_tvalid;
  logic                m_seg_tready = 1'b0;
  logic                m_seg_tlast;

  segment_output dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mbist_en         (mbist_en),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_word         (seg_word),
    .fitter_busy      (fitter_busy),
    .fitter_full_soon (fitter_full_soon),
    .half_done        (half_done),
    .half_done_pixels (half_done_pixels),
    .half_done_cycles (half_done_cycles),
    .half_done_last   (half_done_last),
    .half_done_cut    (half_done_cut),
    .freeze           (freeze),
    .output_idle      (output_idle),
    .m_seg_tdata      (m_seg_tdata),
    .m_seg_tvalid     (m_seg_tvalid),
    .m_seg_tready     (m_seg_tready),
    .m_seg_tlast      (m_seg_tlast)
  );

  always #3.846 clk = ~clk;

  string test_name;
  int    seed;
  int    ready_percent = 70;
  int    errors = 0;

  // Lanes: each holds its closed words in order and is busy while it walks or holds a word
  // Each lane is a ring of 1,024 words, far more than any frame here gives a lane
  logic [63:0] lane_store [LANES][1024];
  int          lane_head [LANES];
  int          lane_tail [LANES];
  bit          lane_walking [LANES];

  function automatic void lane_push(input int lane, input logic [63:0] word);
    lane_store[lane][lane_tail[lane] % 1024] = word;
    lane_tail[lane]++;
  endfunction

  // Lane outputs are refreshed after every change
  function automatic void refresh_lanes();
    for (int i = 0; i < LANES; i++) begin
      seg_valid[i] = lane_tail[i] != lane_head[i];
      seg_word[64*i +: 64] = lane_store[i][lane_head[i] % 1024];
      fitter_busy[i] = lane_walking[i] || seg_valid[i];
    end
  endfunction

  initial begin
    for (int i = 0; i < LANES; i++) begin
      lane_head[i] = 0;
      lane_tail[i] = 0;
      lane_walking[i] = 1'b0;
    end
    refresh_lanes();
  end

  // Words leave a lane on the rising edge and its outputs change on the falling one
  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (seg_valid[i] && seg_ready[i]) begin
        lane_head[i]++;
      end
    end
  end

  always @(negedge clk) begin
    refresh_lanes();
  end

  // Expected frames: words still owed per frame, and each frame's trailer
  int          words_owed [int];
  logic [63:0] trailers [$];
  int          frame_sent = 0;
  int          frame_out = 0;
  int          serial = 0;
  bit          zero_trailer_due = 1'b1;
  int          words_seen = 0;
  int          trailers_seen = 0;

  function automatic logic [63:0] segment_word(input int frame);
    serial++;
    return {2'b01, 11'd0, 8'(frame), 20'(serial), 23'($urandom)};
  endfunction

  // Output check
  logic [63:0] held_word;
  logic        held_last;
  bit          held = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      if (held && !m_seg_tvalid) begin
        $error("m_seg_tvalid fell before the word was taken");
        errors++;
      end
      if (held && m_seg_tvalid && (m_seg_tdata != held_word || m_seg_tlast != held_last)) begin
        $error("m_seg word changed before it was taken");
        errors++;
      end
      held <= m_seg_tvalid && !m_seg_tready;
      held_word <= m_seg_tdata;
      held_last <= m_seg_tlast;
      if (mbist_en && m_seg_tvalid) begin
        $error("m_seg_tvalid in BIST mode");
        errors++;
      end
      if (m_seg_tvalid && m_seg_tready) begin
        check_word(m_seg_tdata, m_seg_tlast);
      end
    end
  end

  task automatic check_word(input logic [63:0] word, input logic last);
    if (zero_trailer_due) begin
      if (word != 64'h8001_0000_0000_0000 || !last) begin
        $error("first word after reset is %h (last %b), not the zero trailer", word, last);
        errors++;
      end
      zero_trailer_due = 1'b0;
      trailers_seen++;
      return;
    end
    if (word[63:62] == 2'b10) begin
      trailers_seen++;
      if (!last) begin
        $error("trailer without m_seg_tlast");
        errors++;
      end
      if (trailers.size() == 0) begin
        $error("unexpected trailer %h", word);
        errors++;
        return;
      end
      if (word != trailers[0]) begin
        $error("trailer %h, expected %h", word, trailers[0]);
        errors++;
      end
      if (words_owed[frame_out] != 0) begin
        $error("trailer of frame %0d before %0d of its words", frame_out, words_owed[frame_out]);
        errors++;
      end
      void'(trailers.pop_front());
      frame_out++;
    end else begin
      words_seen++;
      if (last) begin
        $error("segment word with m_seg_tlast");
        errors++;
      end
      if (word[63:62] != 2'b01 || int'(word[50:43]) != frame_out % 256) begin
        $error("word %h out of its frame (now %0d)", word, frame_out);
        errors++;
      end else begin
        words_owed[frame_out]--;
      end
    end
  endtask

  // Freeze follows the fitters' requests by one register
  logic requested = 1'b0;

  always @(posedge clk) begin
    requested <= fitter_full_soon != '0;
    if (rst_n && freeze != requested) begin
      $error("freeze is %b one cycle after requests %b", freeze, requested);
      errors++;
    end
  end

  always @(posedge clk) begin
    m_seg_tready <= $urandom_range(99) < ready_percent;
  end

  // One frame: halves walked one after the other, each started only while output_idle is high
  task automatic run_frame(input int halves, input bit cut);
    int pixels_total;
    int cycles_total;
    int frame;
    frame = frame_sent;
    frame_sent++;
    words_owed[frame] = 0;
    pixels_total = 0;
    cycles_total = 0;
    for (int h = 0; h < halves; h++) begin
      int length;
      int pixels;
      while (!output_idle) begin
        @(negedge clk);
      end
      for (int i = 0; i < LANES; i++) begin
        lane_walking[i] = 1'b1;
      end
      refresh_lanes();
      length = 20 + $urandom_range(300);
      for (int c = 0; c < length; c++) begin
        @(negedge clk);
        fitter_full_soon = '0;
        for (int i = 0; i < LANES; i++) begin
          if ($urandom_range(99) < 8) begin
            lane_push(i, segment_word(frame));
            words_owed[frame]++;
          end
          if ($urandom_range(99) < 2) begin
            fitter_full_soon[i] = 1'b1;
          end
        end
        // A burst from every lane at once
        if ($urandom_range(99) == 0) begin
          for (int i = 0; i < LANES; i++) begin
            lane_push(i, segment_word(frame));
            lane_push(i, segment_word(frame));
            words_owed[frame] += 2;
          end
        end
        refresh_lanes();
      end
      for (int i = 0; i < LANES; i++) begin
        lane_walking[i] = 1'b0;
      end
      refresh_lanes();
      fitter_full_soon = '0;
      pixels = $urandom_range(40000);
      half_done = 1'b1;
      half_done_pixels = 20'(pixels);
      half_done_cycles = 28'(length);
      half_done_last = h == halves - 1;
      half_done_cut = cut && h == halves - 1;
      pixels_total += pixels;
      cycles_total += length;
      @(negedge clk);
      half_done = 1'b0;
      half_done_last = 1'b0;
      half_done_cut = 1'b0;
      half_done_pixels = 20'($urandom);
      half_done_cycles = 28'($urandom);
    end
    trailers.push_back({2'b10, 13'd0, cut, 28'(cycles_total), 20'(pixels_total)});
  endtask

  // Reset in the middle of traffic: lanes are cleared with the core, and m_seg_tvalid must drop at once
  task automatic core_reset();
    #1.3;
    rst_n = 1'b0;
    #0.1;
    if (m_seg_tvalid) begin
      $error("m_seg_tvalid high during reset");
      errors++;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_head[i] = lane_tail[i];
      lane_walking[i] = 1'b0;
    end
    refresh_lanes();
    trailers.delete();
    words_owed.delete();
    frame_out = frame_sent;
    zero_trailer_due = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (test_name == "pressure") begin
      ready_percent = 10;
    end
    mbist_en = test_name == "mbist";
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if (test_name == "mbist") begin
      repeat (200) @(negedge clk);
      rst_n = 1'b0;
      mbist_en = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
    end

    for (int f = 0; f < 12; f++) begin
      run_frame(1 + $urandom_range(3), $urandom_range(3) == 0);
      if (test_name == "reset" && f == 5) begin
        repeat ($urandom_range(30)) @(negedge clk);
        core_reset();
      end
    end

    // Drain
    ready_percent = 100;
    for (int c = 0; c < 2000 && (trailers.size() != 0 || zero_trailer_due); c++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (trailers.size() != 0 || zero_trailer_due) begin
      $error("%0d trailers missing", trailers.size());
      errors++;
    end
    foreach (words_owed[f]) begin
      if (words_owed[f] != 0) begin
        $error("frame %0d misses %0d words", f, words_owed[f]);
        errors++;
      end
    end
    $display("frames %0d, words %0d, trailers %0d", frame_sent, words_seen, trailers_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
