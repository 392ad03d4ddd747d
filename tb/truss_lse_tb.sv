// Self-checking top-level testbench of truss_lse
`timescale 1ns / 1ps

module truss_lse_tb;
  import truss_pkg::*;

  localparam real PIX_PERIOD_NS = 10.0;
  localparam real PIX_OFFSET_NS = 3.137;
  localparam real RESET_NS = 160.0;
  localparam real POWER_UP_NS = 401.3;
  localparam real STALL_NS = 200000.0;
  localparam int BEAT_LIMIT = 1 << 18;
  localparam int WORD_LIMIT = 1 << 17;
  localparam logic [11:0] BEAT_END = 12'hfff;
  localparam logic [63:0] WORD_END = 64'hffff_ffff_ffff_ffff;
  localparam logic [63:0] ZERO_TRAILER = 64'h8001_0000_0000_0000;
  localparam int MARCH_CYCLES = 10 * 512 * 2;

  // ports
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
  logic m_seg_tready = 1'b1;
  logic m_seg_tlast;
  logic [143:0] feed_in = {72{2'b01}};
  logic [143:0] feed_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  truss_lse dut (.*);

  // run control
  string test_name = "";
  string case_dir = "tests/cases";
  real core_period_ns = 7.692;
  bit failed = 1'b0;
  bit powered = 1'b0;
  real progress_ns = 0.0;
  bit stall_check = 1'b1;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    failed = 1'b1;
    $finish;
  endfunction

  // One deadline for the part that runs, so that a later part is not cut by the watchdog of an earlier one
  real watchdog_start_ns = 0.0;
  real watchdog_limit_ns = 30000000.0;

  task automatic arm_watchdog(real limit_ns);
    watchdog_start_ns = $realtime;
    watchdog_limit_ns = limit_ns;
  endtask

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime - watchdog_start_ns > watchdog_limit_ns) begin
        fail($sformatf("watchdog, the run did not finish within %0.1f us", watchdog_limit_ns / 1000.0));
      end
    end
  end

  // case data
  logic [11:0] beats [BEAT_LIMIT];
  logic [63:0] words [WORD_LIMIT];
  bit taken [WORD_LIMIT];
  int beat_count = 0;
  int word_count = 0;
  int frame_first [$];
  int frame_trailer [$];
  bit frame_sorted [$];
  int packet_first [$];
  int stream_end [$];

  function automatic int frame_segments(int frame);
    return frame_trailer[frame] - frame_first[frame];
  endfunction

  // Beats of frame f in the stream, from the end of the frame before, stray beats and bad packets included
  function automatic int stream_start(int frame);
    return frame == 0 ? 0 : stream_end[frame - 1];
  endfunction

  task automatic check_readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    else $fclose(fd);
  endtask

  task automatic load_case(string name);
    string beat_path;
    string word_path;
    int first;
    bit sorted;
    int run;
    int height;

    beat_path = {case_dir, "/", name, ".beats"};
    word_path = {case_dir, "/", name, ".words"};
    check_readable(beat_path);
    check_readable(word_path);
    for (int i = 0; i < BEAT_LIMIT; i++) beats[i] = 12'h000;
    for (int i = 0; i < WORD_LIMIT; i++) words[i] = 64'h0;
    $readmemh(beat_path, beats);
    $readmemh(word_path, words);

    // beat stream
    beat_count = 0;
    while (beat_count < BEAT_LIMIT && beats[beat_count] !== BEAT_END) begin
      if ($isunknown(beats[beat_count]) || beats[beat_count][11:10] != 2'b00) begin
        fail($sformatf("%s line %0d holds %h, not a beat", beat_path, beat_count + 2, beats[beat_count]));
      end
      beat_count++;
    end
    if (beat_count == BEAT_LIMIT) fail($sformatf("%s has no end marker within %0d beats", beat_path, BEAT_LIMIT));

    // frames of the stream, found by the packet rules
    packet_first.delete();
    stream_end.delete();
    run = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (!beats[i][9]) begin
        run = 0;
      end else if (!beats[i][8]) begin
        run++;
      end else begin
        height = {beats[i][1:0], beats[i - 1][7:0]};
        if (run == 7 && height != 0) begin
          packet_first.push_back(i - 7);
          i += height * LINE_WIDTH;
          stream_end.push_back(i + 1);
        end
        run = 0;
      end
    end
    if (stream_end.size() > 0 && stream_end[$] > beat_count) begin
      fail($sformatf("%s ends inside its last frame", beat_path));
    end
    if (stream_end.size() > 0) stream_end[stream_end.size() - 1] = beat_count;

    // expected words, frame by frame
    word_count = 0;
    while (word_count < WORD_LIMIT && words[word_count] !== WORD_END) begin
      if ($isunknown(words[word_count])) fail($sformatf("%s line %0d is not a word", word_path, word_count + 2));
      word_count++;
    end
    if (word_count == WORD_LIMIT) fail($sformatf("%s has no end marker within %0d words", word_path, WORD_LIMIT));
    frame_first.delete();
    frame_trailer.delete();
    frame_sorted.delete();
    first = 0;
    sorted = 1'b1;
    for (int i = 0; i < word_count; i++) begin
      taken[i] = 1'b0;
      case (words[i][63:62])
        2'b10: begin
          frame_first.push_back(first);
          frame_trailer.push_back(i);
          frame_sorted.push_back(sorted);
          first = i + 1;
          sorted = 1'b1;
        end
        2'b01: if (i > first && words[i] < words[i - 1]) sorted = 1'b0;
        default: fail($sformatf("%s line %0d holds %h, neither a segment nor a trailer", word_path, i + 2, words[i]));
      endcase
    end
    if (first != word_count) fail($sformatf("%s ends in segment words without a trailer", word_path));
    if (frame_first.size() == 0) fail($sformatf("%s holds no frame", word_path));
    if (packet_first.size() != frame_first.size()) begin
      fail($sformatf("%s holds %0d frames but %s %0d", beat_path, packet_first.size(), word_path, frame_first.size()));
    end
    $display("case %s: %0d beats, %0d frames, %0d words", name, beat_count, frame_first.size(), word_count);
  endtask

  // pixel source state
  logic [9:0] source [$];
  logic [9:0] replacement [$];
  bit replace_pending = 1'b0;
  int idle_percent = 0;
  longint beats_accepted = 0;
  real last_accept_ns = 0.0;
  real first_accept_ns = -1.0;
  int core_reset_edges = 0;
  longint ready_low_cycles = 0;
  bit accepted;

  // scoreboard
  typedef enum {EXPECT_ZERO, EXPECT_FRAME, EXPECT_CUT} expect_kind_t;

  typedef struct {
    expect_kind_t kind;
    int frame;
  } expect_t;

  expect_t expected [$];
  int head_matched = 0;
  int trailers_received = 0;
  logic [63:0] last_trailer = 64'h0;
  real last_trailer_ns = 0.0;
  bit trailer_needs_idle_source = 1'b0;

  function automatic void expect_frame(int frame, expect_kind_t kind = EXPECT_FRAME);
    expect_t item;
    item.kind = kind;
    item.frame = frame;
    expected.push_back(item);
  endfunction

  function automatic void expect_zero_trailer();
    expect_t item;
    item.kind = EXPECT_ZERO;
    item.frame = -1;
    expected.push_back(item);
  endfunction

  function automatic void retire_head();
    if (expected[0].kind != EXPECT_ZERO) begin
      for (int i = frame_first[expected[0].frame]; i < frame_trailer[expected[0].frame]; i++) taken[i] = 1'b0;
    end
    void'(expected.pop_front());
    head_matched = 0;
  endfunction

  // A core reset loses every frame in flight, and the core then owes only the zero trailer.
  function automatic void expect_core_reset();
    while (expected.size() > 0) retire_head();
    expect_zero_trailer();
  endfunction

  function automatic void expect_pix_reset();
    int last;
    last = expected.size() - 1;
    if (last >= 0 && expected[last].kind == EXPECT_FRAME) expected[last].kind = EXPECT_CUT;
  endfunction

  function automatic string trailer_text(logic [63:0] word);
    return $sformatf("%h (pixels %0d, walk cycles %0d, cut %0d)", word, word[19:0], word[47:20], word[48]);
  endfunction

  function automatic void take_segment(logic [63:0] word);
    int frame;
    int low;
    int high;
    int middle;
    bit seen;

    frame = expected[0].frame;
    low = frame_first[frame];
    high = frame_trailer[frame];
    if (frame_sorted[frame]) begin
      while (low < high) begin
        middle = (low + high) / 2;
        if (words[middle] < word) low = middle + 1;
        else high = middle;
      end
      high = frame_trailer[frame];
    end
    seen = 1'b0;
    for (int i = low; i < high; i++) begin
      if (words[i] == word) begin
        seen = 1'b1;
        if (!taken[i]) begin
          taken[i] = 1'b1;
          head_matched++;
          return;
        end
      end else if (frame_sorted[frame] && words[i] > word) begin
        break;
      end
    end
    if (seen) fail($sformatf("frame %0d: segment word %h arrived more often than expected", frame, word));
    else fail($sformatf("frame %0d: segment word %h is not expected", frame, word));
  endfunction

  function automatic void take_word(logic [63:0] word, logic last);
    logic [1:0] kind;
    int frame;

    progress_ns = $realtime;
    kind = word[63:62];
    if ($isunknown({word, last})) begin
      fail($sformatf("word %h with m_seg_tlast %b has unknown bits", word, last));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("word %h with m_seg_tlast %0d arrived while no frame is pending", word, last));
      return;
    end
    if (!((kind == 2'b10 && last) || (kind == 2'b01 && !last))) begin
      fail($sformatf("word %h with m_seg_tlast %0d: only a trailer (kind 2) may carry m_seg_tlast, and it must",
                     word, last));
      return;
    end

    case (expected[0].kind)
      EXPECT_ZERO: begin
        if (word != ZERO_TRAILER) begin
          fail($sformatf("expected the zero trailer %h after the core reset, got %h", ZERO_TRAILER, word));
        end
        retire_head();
      end

      default: begin
        frame = expected[0].frame;
        if (kind == 2'b01) begin
          take_segment(word);
        end else begin
          if (trailer_needs_idle_source && (source.size() != 0 || s_pix_tvalid)) begin
            fail($sformatf("frame %0d trailer arrived before the source went idle", frame));
          end
          if (expected[0].kind == EXPECT_CUT) begin
            if (!word[48]) fail($sformatf("cut frame %0d ended with %s, cut bit clear", frame, trailer_text(word)));
          end else if (head_matched != frame_segments(frame)) begin
            fail($sformatf("frame %0d trailer %h came with %0d of its %0d segment words missing", frame, word,
                           frame_segments(frame) - head_matched, frame_segments(frame)));
          end else if (word != words[frame_trailer[frame]]) begin
            fail($sformatf("frame %0d trailer expected %s, got %s", frame, trailer_text(words[frame_trailer[frame]]),
                           trailer_text(word)));
          end
          last_trailer = word;
          last_trailer_ns = $realtime;
          trailers_received++;
          retire_head();
        end
      end
    endcase
  endfunction

  // pixel source
  always @(posedge clk_pix) begin : pixel_side
    accepted = s_pix_tvalid && s_pix_tready === 1'b1;
    if (accepted && source.size() > 0) begin
      void'(source.pop_front());
      beats_accepted++;
      last_accept_ns = $realtime;
      if (first_accept_ns < 0.0) first_accept_ns = $realtime;
      progress_ns = $realtime;
    end

    // ready during resets and BIST
    if (powered) begin
      if (!rst_core_n) begin
        core_reset_edges++;
        if (core_reset_edges > 4 && s_pix_tready !== 1'b0) begin
          fail($sformatf("s_pix_tready still high %0d clk_pix edges after rst_core_n fell", core_reset_edges - 1));
        end
      end else begin
        core_reset_edges = 0;
      end
      if (!rst_pix_n && s_pix_tready !== 1'b0) fail("s_pix_tready high while rst_pix_n is low");
      if (mbist_en && s_pix_tready !== 1'b0) fail("s_pix_tready high in BIST mode");
      if (rst_core_n && rst_pix_n && s_pix_tready === 1'b0) ready_low_cycles++;
    end

    #(PIX_PERIOD_NS / 10.0);
    if (replace_pending) begin
      source = replacement;
      replace_pending = 1'b0;
    end
    if (source.size() > 0 && ((s_pix_tvalid && !accepted) || $urandom_range(99) >= idle_percent)) begin
      s_pix_tvalid = 1'b1;
      {s_pix_tuser, s_pix_tlast, s_pix_tdata} = source[0];
    end else begin
      s_pix_tvalid = 1'b0;
    end
  end

  task automatic send_beats(int first, int last);
    for (int i = first; i < last; i++) source.push_back(beats[i][9:0]);
  endtask

  task automatic send_case();
    for (int frame = 0; frame < frame_first.size(); frame++) expect_frame(frame);
    send_beats(0, beat_count);
  endtask

  task automatic wait_source_idle();
    do @(posedge clk_pix); while (source.size() != 0 || s_pix_tvalid);
  endtask

  // Sample the driver's counters half a nanosecond after the edge, so that its update at the edge is seen.
  task automatic wait_accepted(longint count);
    do begin
      @(posedge clk_pix);
      #0.5;
    end while (beats_accepted < count);
  endtask

  // segment sink and through bus
  int ready_low_percent = 0;
  int burst_per_mille = 0;
  int burst_left = 0;
  bit ready_hold = 1'b0;
  bit feed_toggle = 1'b0;
  logic [143:0] feed_past [2];
  int feed_edges = 0;
  bit hold_valid = 1'b0;
  logic [63:0] hold_data = 64'h0;
  logic hold_last = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(posedge clk_core) begin : core_side
    if (powered && m_seg_tvalid === 1'b1 && m_seg_tready) take_word(m_seg_tdata, m_seg_tlast);

    // held word
    if (hold_valid && rst_core_n && !core_reset_seen) begin
      if (m_seg_tvalid !== 1'b1) begin
        fail($sformatf("m_seg_tvalid fell while word %h was held", hold_data));
      end else if (m_seg_tdata !== hold_data || m_seg_tlast !== hold_last) begin
        fail($sformatf("m_seg changed from %h (tlast %0d) to %h (tlast %0d) while m_seg_tready was low", hold_data,
                       hold_last, m_seg_tdata, m_seg_tlast));
      end
    end
    hold_valid = powered && rst_core_n && m_seg_tvalid === 1'b1 && !m_seg_tready;
    hold_data = m_seg_tdata;
    hold_last = m_seg_tlast;
    core_reset_seen = 1'b0;

    // through bus
    if (feed_edges >= 2 && feed_out !== feed_past[1]) begin
      fail($sformatf("feed_out %h differs from feed_in two cycles earlier %h", feed_out, feed_past[1]));
    end
    feed_past[1] = feed_past[0];
    feed_past[0] = feed_in;
    if (feed_edges < 2) feed_edges++;

    // status outputs
    if (powered) begin
      if (!rst_core_n && m_seg_tvalid !== 1'b0) fail("m_seg_tvalid high while rst_core_n is low");
      if (mbist_en && m_seg_tvalid !== 1'b0) fail("m_seg_tvalid high in BIST mode");
      if (!mbist_en && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
        fail($sformatf("mbist_done %b and mbist_fail %b outside BIST mode", mbist_done, mbist_fail));
      end
      if (stall_check && expected.size() > 0 && $realtime - progress_ns > STALL_NS) begin
        fail($sformatf("no beat taken and no word sent for %0.0f us while %0d frames are pending",
                       STALL_NS / 1000.0, expected.size()));
      end
    end

    #(core_period_ns / 8.0);
    if (ready_hold) begin
      m_seg_tready = 1'b0;
    end else if (burst_left > 0) begin
      burst_left--;
      m_seg_tready = 1'b0;
    end else if (burst_per_mille > 0 && $urandom_range(999) < burst_per_mille) begin
      burst_left = $urandom_range(400, 100);
      m_seg_tready = 1'b0;
    end else begin
      m_seg_tready = $urandom_range(99) >= ready_low_percent;
    end
    if (feed_toggle) feed_in = ~feed_in;
    else feed_in = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  task automatic wait_expected(real limit_ns, string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (expected.size() != 0) begin
      @(posedge clk_core);
      if ($realtime > deadline) fail($sformatf("%s not complete within %0.1f us", what, limit_ns / 1000.0));
    end
  endtask

  // resets
  localparam int READY_EDGES = 9;
  localparam int READY_WAIT_EDGES = 2000;
  int ready_edges = 0;

  // The value sampled at an edge is the one the edge before left, so the ninth edge still sees a rise within 8
  // cycles. A late rise is counted on, so that the failure gives the figure seen.
  task automatic check_ready_rises(string which);
    ready_edges = 0;
    do begin
      @(posedge clk_pix);
      ready_edges++;
    end while (s_pix_tready !== 1'b1 && ready_edges < READY_WAIT_EDGES);
    if (s_pix_tready !== 1'b1) begin
      fail($sformatf("s_pix_tready not high within %0d clk_pix cycles after %s", READY_WAIT_EDGES, which));
    end else if (ready_edges > READY_EDGES) begin
      fail($sformatf("s_pix_tready high only at clk_pix edge %0d after %s, later than 8 cycles", ready_edges, which));
    end
  endtask

  task automatic power_up(real length_ns);
    if (!mbist_en) expect_zero_trailer();
    #(length_ns);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    powered = 1'b1;
    progress_ns = $realtime;
    if (!mbist_en) check_ready_rises("the power-up reset");
  endtask

  // Hold the reset for exactly the minimum length. From resume_beat on, the source drops what it still holds and
  // sends the case again once s_pix_tready is seen low, so that this beat waits with s_pix_tvalid high at release,
  // and the frames from resume_frame on are expected. Without cuts_frame a pixel reset finds no open frame.
  task automatic pulse_reset(bit core, bit pix, int resume_beat = -1, int resume_frame = 0, bit cuts_frame = 1'b1);
    string which;
    if (core && pix) which = "both resets";
    else if (core) which = "rst_core_n";
    else which = "rst_pix_n";
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_seen = 1'b1;
      expect_core_reset();
    end
    if (pix) begin
      rst_pix_n = 1'b0;
      if (!core && cuts_frame) expect_pix_reset();
    end
    progress_ns = $realtime;

    fork
      begin
        #0.1;
        if (pix && s_pix_tready !== 1'b0) fail("s_pix_tready still high after rst_pix_n fell");
        if (core && m_seg_tvalid !== 1'b0) fail("m_seg_tvalid still high after rst_core_n fell");
        #(RESET_NS - 0.1);
      end
      if (resume_beat >= 0) begin
        do @(posedge clk_pix); while (s_pix_tready === 1'b1);
        replacement.delete();
        for (int i = resume_beat; i < beat_count; i++) replacement.push_back(beats[i][9:0]);
        replace_pending = 1'b1;
        for (int frame = resume_frame; frame < frame_first.size(); frame++) expect_frame(frame);
      end
    join

    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    progress_ns = $realtime;
    check_ready_rises({"the release of ", which});
  endtask

  task automatic reset_mid_frame(bit core, bit pix, longint at_beat);
    wait_accepted(at_beat);
    #2.3;
    pulse_reset(core, pix, 0);
  endtask

  // end of a run
  task automatic finish_run(real limit_ns);
    wait_expected(limit_ns, "the expected output");
    wait_source_idle();
    #1000.0;
    if (expected.size() != 0) fail("words still expected at the end");
    $display("%s: clk_pix cycles with s_pix_tready low and both resets high: %0d", test_name, ready_low_cycles);
  endtask

  function automatic real stream_ns(int count, int idle);
    return count * PIX_PERIOD_NS * 100.0 / (100 - idle);
  endfunction

  // runs
  task automatic run_single(string name);
    load_case(name);
    arm_watchdog(2.0 * stream_ns(beat_count, 0) + 500000.0);
    power_up(POWER_UP_NS);
    send_case();
  endtask

  task automatic run_dense();
    real rate;
    run_single("dense");
    wait_expected(2.0 * stream_ns(beat_count, 0) + 400000.0, "the dense frame");
    if (last_trailer[47:20] == 0) fail("the dense frame trailer has zero walk cycles");
    rate = real'(last_trailer[19:0]) / real'(last_trailer[47:20]);
    $display("dense frame: %0d edge pixels walked in %0d walk cycles", last_trailer[19:0], last_trailer[47:20]);
    $display("FIGURE walk_rate %0.4f", rate);
    finish_run(100000.0);
  endtask

  task automatic run_virus();
    real start_ns;
    feed_toggle = 1'b1;
    run_single("virus");
    wait_expected(2.0 * stream_ns(beat_count, 0) + 400000.0, "the virus frame");
    start_ns = first_accept_ns;
    $display("virus frame: %0d edge pixels walked in %0d walk cycles", last_trailer[19:0], last_trailer[47:20]);
    $display("FIGURE virus_start_ns %0d", longint'(start_ns));
    $display("FIGURE virus_end_ns %0d", longint'(last_trailer_ns));
    finish_run(100000.0);
  endtask

  task automatic run_backpressure();
    idle_percent = 30;
    ready_low_percent = 30;
    burst_per_mille = 2;
    load_case("pressure");
    arm_watchdog(6.0 * stream_ns(beat_count, idle_percent) + 1000000.0);
    power_up(POWER_UP_NS);
    send_case();
    send_case();
    finish_run(6.0 * stream_ns(beat_count, idle_percent) + 500000.0);
  endtask

  task automatic run_configs();
    load_case("configs");
    arm_watchdog(5.0 * stream_ns(beat_count, 0) + 1000000.0);
    power_up(POWER_UP_NS);

    send_case();
    wait_expected(2.0 * stream_ns(beat_count, 0) + 400000.0, "configs sent back to back");
    wait_source_idle();
    $display("configs back to back: %0d frames match", frame_first.size());

    for (int frame = 0; frame < frame_first.size(); frame++) begin
      expect_frame(frame);
      send_beats(stream_start(frame), stream_end[frame]);
      wait_source_idle();
      wait_expected(2.0 * stream_ns(stream_end[frame] - stream_start(frame), 0) + 400000.0,
                    $sformatf("configs frame %0d sent alone", frame));
      #1000.0;
    end
    $display("configs with gaps: %0d frames match", frame_first.size());
    finish_run(100000.0);
  endtask

  task automatic run_heights();
    load_case("heights");
    arm_watchdog(2.0 * stream_ns(beat_count, 0) + 1000000.0);
    power_up(POWER_UP_NS);
    trailer_needs_idle_source = 1'b1;
    for (int frame = 0; frame < frame_first.size(); frame++) begin
      expect_frame(frame);
      send_beats(stream_start(frame), stream_end[frame]);
      wait_source_idle();
      wait_expected(300000.0, $sformatf("heights frame %0d with the source idle", frame));
      $display("heights frame %0d: trailer %0.0f ns after its last beat", frame, last_trailer_ns - last_accept_ns);
    end
    finish_run(100000.0);
  endtask

  task automatic run_reset_core();
    run_single("small");
    reset_mid_frame(1'b1, 1'b0, beat_count / 2);
    finish_run(2.0 * stream_ns(beat_count, 0) + 400000.0);
  endtask

  task automatic run_reset_pix();
    run_single("small");
    reset_mid_frame(1'b0, 1'b1, beat_count / 2);
    finish_run(2.0 * stream_ns(beat_count, 0) + 400000.0);
  endtask

  task automatic run_reset_both();
    load_case("small");
    arm_watchdog(5.0 * stream_ns(beat_count, 0) + 1000000.0);
    power_up(RESET_NS);
    send_case();
    wait_expected(2.0 * stream_ns(beat_count, 0) + 400000.0, "the frame after the power-up reset");
    $display("reset_both: frame after the power-up reset matches");
    wait_source_idle();
    send_case();
    reset_mid_frame(1'b1, 1'b1, beats_accepted + beat_count / 2);
    finish_run(2.0 * stream_ns(beat_count, 0) + 400000.0);
  endtask

  // Cut a short partial frame with a reset at each clk_pix offset after its last beat is taken.
  task automatic run_reset_fifo();
    int partial;
    longint target;
    bit core;
    string reset_name;
    string trailer_name;

    load_case("small");
    partial = packet_first[0] + 8 + 64;
    arm_watchdog(4.0 * stream_ns(beat_count, 0) + 1000000.0);
    power_up(POWER_UP_NS);

    for (int pass = 0; pass < 2; pass++) begin
      core = pass == 1;
      reset_name = core ? "rst_core_n" : "rst_pix_n";
      trailer_name = core ? "zero" : "cut";
      for (int offset = 0; offset < 10; offset++) begin
        if (!core) expect_frame(0);
        target = beats_accepted + partial - packet_first[0];
        send_beats(packet_first[0], partial);
        wait_accepted(target);
        #(last_accept_ns + offset * PIX_PERIOD_NS + 2.3 - $realtime);
        pulse_reset(core, !core);
        wait_expected(50000.0, $sformatf("the %s trailer after %s at offset %0d", trailer_name, reset_name, offset));
      end
      $display("reset_fifo: %s at 10 offsets recovered", reset_name);
      send_case();
      wait_expected(2.0 * stream_ns(beat_count, 0) + 400000.0, "the frame after the resets");
      wait_source_idle();
    end
    finish_run(100000.0);
  endtask

  // A packet cut in the middle by rst_core_n, then by rst_pix_n. The frame before it is exact, the rest of the cut
  // packet and its one line are dropped, and the frame after it is exact.
  task automatic run_reset_packet();
    int cut;
    longint target;
    bit core;
    string which;

    load_case("packet");
    if (frame_first.size() != 3) fail("case packet must hold three frames");
    cut = packet_first[1] + 4;
    arm_watchdog(6.0 * stream_ns(beat_count, 0) + 1000000.0);
    power_up(POWER_UP_NS);

    for (int pass = 0; pass < 2; pass++) begin
      core = pass == 0;
      if (core) which = "rst_core_n";
      else which = "rst_pix_n";
      expect_frame(0);
      send_beats(stream_start(0), stream_end[0]);
      wait_source_idle();

      // A core reset loses a frame in flight, so its trailer comes first. A pixel reset must leave the frame,
      // whose last pixel the core has taken by now, to finish exactly.
      if (core) wait_expected(2.0 * stream_ns(stream_end[0], 0) + 300000.0, "the frame before the cut packet");
      else #1000.0;

      target = beats_accepted + cut - stream_start(1);
      send_beats(stream_start(1), cut);
      wait_accepted(target);
      #2.3;
      pulse_reset(core, !core, cut, 2, 1'b0);
      wait_expected(2.0 * stream_ns(beat_count - cut, 0) + 400000.0,
                    $sformatf("the frame after the packet cut by %s", which));
      wait_source_idle();
      $display("reset_packet: packet cut after 4 beats by %s, the next frame matches", which);
    end
    finish_run(100000.0);
  endtask

  // Fill the pixel FIFO with m_seg_tready held low, give a minimum-length reset, and see s_pix_tready rise and the
  // frames sent after it come out exactly.
  task automatic wait_ready_stuck(int cycles, string what);
    int low;
    low = 0;
    while (low < cycles) begin
      @(posedge clk_pix);
      #0.5;
      if (s_pix_tready === 1'b0 && s_pix_tvalid) low++;
      else low = 0;
      if (source.size() == 0) fail($sformatf("%s: the whole case was taken, s_pix_tready never stayed low", what));
    end
  endtask

  // The one-line frame fills the output and freezes its walk, and the pixels of the next frame then fill the
  // FIFO. Each reset is given at three phases after a clk_pix edge.
  task automatic run_reset_fifo_full();
    bit core;
    bit pix;
    string which;
    longint first;
    int worst;

    load_case("full");
    if (frame_first.size() != 2) fail("case full must hold two frames");
    arm_watchdog(18.0 * stream_ns(beat_count, 0) + 1500000.0);
    power_up(POWER_UP_NS);

    worst = 0;
    for (int pass = 0; pass < 9; pass++) begin
      core = pass % 3 != 1;
      pix = pass % 3 != 0;
      if (core && pix) which = "both resets";
      else if (core) which = "rst_core_n";
      else which = "rst_pix_n";
      ready_hold = 1'b1;
      first = beats_accepted;
      send_case();
      wait_ready_stuck(64, which);
      #(1.8 + 3.0 * (pass / 3));
      $display("reset_fifo_full: %s %0.1f ns after a clk_pix edge, s_pix_tready low for 64 cycles after %0d beats",
               which, 2.3 + 3.0 * (pass / 3), beats_accepted - first);
      pulse_reset(core, pix, 0);
      $display("reset_fifo_full: s_pix_tready high at clk_pix edge %0d after the release", ready_edges);
      if (ready_edges > worst) worst = ready_edges;
      ready_hold = 1'b0;
      wait_expected(2.0 * stream_ns(beat_count, 0) + 300000.0, $sformatf("the case sent again after %s", which));
      wait_source_idle();
    end
    $display("reset_fifo_full: latest s_pix_tready rise at clk_pix edge %0d after a release", worst);
    finish_run(100000.0);
  endtask

  task automatic run_mbist();
    longint cycles;
    longint fail_cycle;

    mbist_en = 1'b1;
    stall_check = 1'b0;
    load_case("small");
    arm_watchdog(POWER_UP_NS + 5.0 * MARCH_CYCLES * core_period_ns);
    send_beats(0, beat_count);
    power_up(POWER_UP_NS);

    cycles = 0;
    fail_cycle = 0;
    while (mbist_done !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (mbist_fail !== 1'b0 && fail_cycle == 0) fail_cycle = cycles;
      if (cycles > 4 * MARCH_CYCLES) fail($sformatf("mbist_done not high after %0d clk_core cycles", cycles));
    end
    $display("mbist_done after %0d clk_core cycles", cycles);
    if (fail_cycle != 0) begin
      fail($sformatf("mbist_fail rose %0d clk_core cycles after the release, before mbist_done at %0d", fail_cycle,
                     cycles));
    end
    if (cycles < MARCH_CYCLES) begin
      fail($sformatf("mbist_done after %0d cycles, fewer than the %0d that March C- needs twice on 512 words",
                     cycles, MARCH_CYCLES));
    end
    repeat (64) begin
      @(posedge clk_core);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
        fail($sformatf("after BIST mbist_done %b and mbist_fail %b", mbist_done, mbist_fail));
      end
    end
  endtask

  // Both resets on and the bench's settings back to their defaults, ahead of the next part's power-up reset. The
  // resets fall away from a clock edge, so that the checks at the edge do not race them.
  task automatic next_part();
    #(PIX_PERIOD_NS / 4.0 + 0.1);
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    core_reset_seen = 1'b1;
    mbist_en = 1'b0;
    source.delete();
    replace_pending = 1'b0;
    idle_percent = 0;
    ready_low_percent = 0;
    burst_per_mille = 0;
    burst_left = 0;
    ready_hold = 1'b0;
    feed_toggle = 1'b0;
    stall_check = 1'b1;
    trailer_needs_idle_source = 1'b0;
    first_accept_ns = -1.0;
    beats_accepted = 0;
    ready_low_cycles = 0;
  endtask

  task automatic run_part(string name);
    case (name)
      "dense": run_dense();
      "virus": run_virus();
      "backpressure": run_backpressure();
      "configs": run_configs();
      "heights": run_heights();
      "headon": begin
        run_single("headon");
        finish_run(2.0 * stream_ns(beat_count, 0) + 400000.0);
      end
      "reset_core": run_reset_core();
      "reset_pix": run_reset_pix();
      "reset_both": run_reset_both();
      "reset_fifo": run_reset_fifo();
      "reset_packet": run_reset_packet();
      "reset_fifo_full": run_reset_fifo_full();
      "mbist": run_mbist();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  string part_names [$];

  initial begin
    string name;
    void'($value$plusargs("cases=%s", case_dir));
    if (!$value$plusargs("test=%s", name)) fail("no +test= given");
    test_name = name;
    part_names.push_back(name);
    if ($value$plusargs("then=%s", name)) part_names.push_back(name);
    if ($value$plusargs("period_ns=%f", core_period_ns) && core_period_ns <= 0.0) begin
      fail($sformatf("bad +period_ns=%f", core_period_ns));
    end

    // clocks
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(PIX_OFFSET_NS);
        forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
      end
    join_none

    $display("run %s, clk_core %0.3f ns, clk_pix %0.3f ns, LANES %0d", test_name, core_period_ns, PIX_PERIOD_NS,
             LANES);
    foreach (part_names[i]) begin
      test_name = part_names[i];
      if (i > 0) next_part();
      run_part(test_name);
      $display("%s: part done at %0.3f ns", test_name, $realtime);
    end
    $display("FIGURE lanes %0d", LANES);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
