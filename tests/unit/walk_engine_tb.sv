// Unit testbench of the walk engine against the reference model's picks, grants and counts
`timescale 1ns / 1ps

module walk_engine_tb;
  import truss_pkg::*;

  localparam int START = 0;
  localparam int TAKE = 1;
  localparam int TURN = 2;
  localparam int END = 3;
  localparam int MAX_EVENTS = 40000;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Engine ports
  logic [15:0]         bank_en;
  logic [15:0]         bank_mark;
  logic [143:0]        bank_addr;
  logic [31:0]         bank_slot;
  logic [511:0]        bank_rdata;
  logic [3:0]          slot_bank;
  logic                store_enable;
  logic                store_any;
  logic                half_ready = 1'b0;
  logic                half_index = 1'b0;
  logic [4:0]          half_rows = '0;
  logic [9:0]          half_base_row = '0;
  logic                half_last = 1'b0;
  logic                half_cut = 1'b0;
  logic [7:0]          half_anchor_threshold = '0;
  logic [3:0]          half_scan_interval = 4'd1;
  logic [7:0]          half_fit_error = '0;
  logic [9:0]          half_min_length = '0;
  logic                half_take;
  logic                half_release;
  logic [LANES-1:0]    seg_valid;
  logic [LANES-1:0]    seg_ready = '0;
  logic [64*LANES-1:0] seg_word;
  logic [LANES-1:0]    fitter_busy;
  logic [LANES-1:0]    fitter_full_soon;
  logic                walking;
  logic                half_done;
  logic [19:0]         half_done_pixels;
  logic [27:0]         half_done_cycles;
  logic                half_done_last;
  logic                half_done_cut;
  logic                freeze = 1'b0;
  logic                output_idle;
  logic [15:0]         af_a_bist_dout;
  logic [15:0]         af_b_bist_dout;

  walk_engine dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .bank_en               (bank_en),
    .bank_mark             (bank_mark),
    .bank_addr             (bank_addr),
    .bank_slot             (bank_slot),
    .bank_rdata            (bank_rdata),
    .slot_bank             (slot_bank),
    .store_enable          (store_enable),
    .store_any             (store_any),
    .half_ready            (half_ready),
    .half_index            (half_index),
    .half_rows             (half_rows),
    .half_base_row         (half_base_row),
    .half_last             (half_last),
    .half_cut              (half_cut),
    .half_anchor_threshold (half_anchor_threshold),
    .half_scan_interval    (half_scan_interval),
    .half_fit_error        (half_fit_error),
    .half_min_length       (half_min_length),
    .half_take             (half_take),
    .half_release          (half_release),
    .seg_valid             (seg_valid),
    .seg_ready             (seg_ready),
    .seg_word              (seg_word),
    .fitter_busy           (fitter_busy),
    .fitter_full_soon      (fitter_full_soon),
    .walking               (walking),
    .half_done             (half_done),
    .half_done_pixels      (half_done_pixels),
    .half_done_cycles      (half_done_cycles),
    .half_done_last        (half_done_last),
    .half_done_cut         (half_done_cut),
    .freeze                (freeze),
    .output_idle           (output_idle),
    .af_bist_en            (1'b0),
    .af_a_bist_men         (1'b0),
    .af_a_bist_wen         (1'b0),
    .af_a_bist_ren         (1'b0),
    .af_a_bist_addr        (9'd0),
    .af_a_bist_din         (16'd0),
    .af_a_bist_bm          (16'd0),
    .af_a_bist_dout        (af_a_bist_dout),
    .af_b_bist_men         (1'b0),
    .af_b_bist_wen         (1'b0),
    .af_b_bist_ren         (1'b0),
    .af_b_bist_addr        (9'd0),
    .af_b_bist_din         (16'd0),
    .af_b_bist_bm          (16'd0),
    .af_b_bist_dout        (af_b_bist_dout)
  );

  // Band: sixteen 512x32 banks whose read data are registered in the core
  // cycle after the access, frozen or not. A write leaves DOUT as it was.
  logic [31:0] memory [16][512];
  logic [31:0] dout [16];
  logic [15:0] accessed = '0;
  logic        advance;

  assign advance = walking && !freeze;

  always @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (accessed[b]) begin
        bank_rdata[32*b +: 32] <= dout[b];
      end
      if (bank_en[b] && bank_mark[b]) begin
        memory[b][bank_addr[9*b +: 9]] <= memory[b][bank_addr[9*b +: 9]] | (32'd1 << (10 * int'(bank_slot[2*b +: 2]) + 9));
      end else if (bank_en[b]) begin
        dout[b] <= memory[b][bank_addr[9*b +: 9]];
      end
    end
    accessed <= bank_en;
  end

  // Output side: random freezes on top of the fitters' own requests, which
  // the segment output registers once
  int unsigned seed = 1;
  int          freeze_percent = 20;
  logic        full_soon = 1'b0;
  logic [63:0] segment_word [$];

  assign output_idle = fitter_busy == '0;

  always @(posedge clk) begin
    full_soon <= fitter_full_soon != '0;
    for (int i = 0; i < LANES; i++) begin
      if (seg_valid[i] && seg_ready[i]) begin
        segment_word.push_back(seg_word[64*i +: 64]);
      end
    end
  end

  always @(negedge clk) begin
    freeze <= full_soon || (walking && int'($urandom % 100) < freeze_percent);
    for (int i = 0; i < LANES; i++) begin
      seg_ready[i] <= ($urandom % 4) != 0;
    end
  end

  // Expected picks and grants of the current half
  int expected_cycle [MAX_EVENTS];
  int expected_lane [MAX_EVENTS];
  int expected_kind [MAX_EVENTS];
  int expected_x [MAX_EVENTS];
  int expected_r [MAX_EVENTS];
  int expected_count;
  int event_index;
  int expected_grant [MAX_CYCLES];
  bit taken [16][640];

  int walk_cycle;
  int errors = 0;
  int grant_errors = 0;
  bit checking = 1'b0;

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", text);
    end
  endtask

  task automatic check_event(int cycle, int lane, int kind, int x, int r);
    if (event_index >= expected_count) begin
      report($sformatf("cycle %0d lane %0d: event %0d %0d,%0d beyond the model's %0d", cycle, lane, kind, x, r, expected_count));
    end else if (expected_cycle[event_index] != cycle || expected_lane[event_index] != lane
                 || expected_kind[event_index] != kind || expected_x[event_index] != x || expected_r[event_index] != r) begin
      report($sformatf("event %0d: cycle %0d lane %0d kind %0d at %0d,%0d, model cycle %0d lane %0d kind %0d at %0d,%0d",
                       event_index, cycle, lane, kind, x, r, expected_cycle[event_index], expected_lane[event_index],
                       expected_kind[event_index], expected_x[event_index], expected_r[event_index]));
    end
    if (kind == START || kind == TAKE) begin
      if (taken[r][x]) begin
        report($sformatf("cycle %0d lane %0d takes %0d,%0d twice", cycle, lane, x, r));
      end
      taken[r][x] = 1'b1;
    end
    event_index++;
  endtask

  // Fitter events appear one walk cycle after their pick
  logic [LANES-1:0]       ev_valid;
  logic [LANES-1:0]       ev_start;
  logic [LANES-1:0]       ev_take;
  logic [LANES-1:0]       ev_turn;
  logic [LANES-1:0]       ev_end;
  logic [LANES-1:0][9:0]  ev_anchor_x;
  logic [LANES-1:0][3:0]  ev_anchor_r;
  logic [LANES-1:0][9:0]  ev_x;
  logic [LANES-1:0][3:0]  ev_r;

  for (genvar i = 0; i < LANES; i++) begin : g_watch
    assign ev_valid[i] = dut.g_lane[i].ev_valid;
    assign ev_start[i] = dut.g_lane[i].ev_start;
    assign ev_take[i] = dut.g_lane[i].ev_take;
    assign ev_turn[i] = dut.g_lane[i].ev_turn;
    assign ev_end[i] = dut.g_lane[i].ev_end;
    assign ev_anchor_x[i] = dut.g_lane[i].ev_anchor_x;
    assign ev_anchor_r[i] = dut.g_lane[i].ev_anchor_r;
    assign ev_x[i] = dut.g_lane[i].ev_x;
    assign ev_r[i] = dut.g_lane[i].ev_r;
  end

  always @(posedge clk) begin
    if (checking && advance) begin
      for (int i = 0; i < LANES; i++) begin
        if (ev_valid[i] && ev_start[i]) begin
          check_event(walk_cycle - 1, i, START, int'(ev_anchor_x[i]), int'(ev_anchor_r[i]));
        end
        if (ev_valid[i] && ev_take[i]) begin
          check_event(walk_cycle - 1, i, TAKE, int'(ev_x[i]), int'(ev_r[i]));
        end
        if (ev_valid[i] && ev_turn[i]) begin
          check_event(walk_cycle - 1, i, TURN, 0, 0);
        end
        if (ev_valid[i] && ev_end[i]) begin
          check_event(walk_cycle - 1, i, END, 0, 0);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checking && advance) begin
      if (walk_cycle < MAX_CYCLES && int'(dut.grant) != expected_grant[walk_cycle]) begin
        grant_errors++;
        if (grant_errors <= 10) begin
          $display("ERROR walk cycle %0d: grants %b, model %b", walk_cycle, dut.grant, expected_grant[walk_cycle][LANES:0]);
        end
      end
      walk_cycle <= walk_cycle + 1;
    end
  end

  // Cycle trace with +trace, in the model's words
  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace && checking && advance) begin
      if (dut.push) begin
        $display("%0d PUSH %0d,%0d dir %0d", walk_cycle, dut.push_x, dut.push_r, dut.push_dir);
      end
      for (int i = 0; i < LANES; i++) begin
        if (dut.lane_take[i]) begin
          $display("%0d POP lane %0d %0d,%0d dir %0d", walk_cycle, i, dut.head_x[0], dut.head_r[0], dut.head_dir);
        end
      end
      if (dut.grant != '0) begin
        $display("%0d GRANT %b queue %0d", walk_cycle, dut.grant, dut.queue_count);
      end
    end
  end

  // Case file
  int    file;
  string case_path;
  int    lanes_in_file;
  int    halves = 0;
  int    total_cycles = 0;
  int    total_walked = 0;

  function automatic int read_int(int handle);
    int value;
    if ($fscanf(handle, "%d", value) != 1) begin
      $fatal(1, "case file ends early");
    end
    return value;
  endfunction

  function automatic int read_hex(int handle);
    int value;
    if ($fscanf(handle, "%h", value) != 1) begin
      $fatal(1, "case file ends early");
    end
    return value;
  endfunction

  task automatic run_half(int band_half, int rows, int base_row, int threshold, int interval, int fit_error,
                          int min_length, int cycles, int walked, int events, int grants, int words);
    int half_errors;
    logic [63:0] expected_word [$];
    int word;
    int slot;

    // Entries of the half, used flags clear
    for (int r = 0; r < 16; r++) begin
      for (int x = 0; x < 640; x++) begin
        int bank;
        int value;
        int k;
        value = r < rows ? read_hex(file) : 0;
        bank = (x + 3 * r) % 16;
        k = r * 40 + x / 16;
        word = band_half * 214 + k / 3;
        slot = k % 3;
        if (r < rows) begin
          memory[bank][word][10*slot +: 10] = value[9:0];
        end
        taken[r][x] = 1'b0;
      end
    end

    for (int e = 0; e < events; e++) begin
      expected_cycle[e] = read_int(file);
      expected_lane[e] = read_int(file);
      expected_kind[e] = read_int(file);
      expected_x[e] = read_int(file);
      expected_r[e] = read_int(file);
    end
    expected_count = events;
    event_index = 0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      expected_grant[c] = 0;
    end
    for (int g = 0; g < grants; g++) begin
      int cycle;
      cycle = read_int(file);
      expected_grant[cycle] = read_hex(file);
    end
    for (int w = 0; w < words; w++) begin
      logic [63:0] value;
      if ($fscanf(file, "%h", value) != 1) begin
        $fatal(1, "case file ends early");
      end
      expected_word.push_back(value);
    end
    segment_word.delete();

    // Offer the half
    half_errors = errors + grant_errors;
    @(negedge clk);
    half_index = band_half[0];
    half_rows = 5'(rows);
    half_base_row = 10'(base_row);
    half_anchor_threshold = 8'(threshold);
    half_scan_interval = 4'(interval);
    half_fit_error = 8'(fit_error);
    half_min_length = 10'(min_length);
    half_last = 1'b0;
    half_cut = 1'b0;
    half_ready = 1'b1;
    @(negedge clk);
    while (!half_take) begin
      @(negedge clk);
    end
    walk_cycle = 0;
    checking = 1'b1;
    half_ready = 1'b0;
    while (!half_done) begin
      @(negedge clk);
      if (walk_cycle > cycles + 1000) begin
        $display("BENCH FAIL: half %0d still walking at walk cycle %0d, model %0d", halves, walk_cycle, cycles);
        $finish;
      end
    end
    checking = 1'b0;
    while (fitter_busy != '0) begin
      @(negedge clk);
    end

    // Counts, events, marks and segments
    if (int'(half_done_cycles) != cycles || int'(half_done_pixels) != walked) begin
      report($sformatf("half %0d: %0d cycles %0d walked, model %0d cycles %0d walked", halves,
                       half_done_cycles, half_done_pixels, cycles, walked));
    end
    if (event_index != expected_count) begin
      report($sformatf("half %0d: %0d events, model %0d", halves, event_index, expected_count));
    end
    for (int r = 0; r < rows; r++) begin
      for (int x = 0; x < 640; x++) begin
        int bank;
        int k;
        bank = (x + 3 * r) % 16;
        k = r * 40 + x / 16;
        word = band_half * 214 + k / 3;
        slot = k % 3;
        if (memory[bank][word][10*slot+9] != taken[r][x]) begin
          report($sformatf("half %0d: used flag of %0d,%0d is %0d, taken %0d", halves, x, r,
                           memory[bank][word][10*slot+9], taken[r][x]));
        end
      end
    end
    segment_word.sort();
    if (segment_word.size() != expected_word.size()) begin
      report($sformatf("half %0d: %0d segments, model %0d", halves, segment_word.size(), expected_word.size()));
    end else begin
      for (int w = 0; w < words; w++) begin
        if (segment_word[w] != expected_word[w]) begin
          report($sformatf("half %0d: segment %016x, model %016x", halves, segment_word[w], expected_word[w]));
        end
      end
    end
    $display("half %0d: band half %0d rows %0d cycles %0d walked %0d events %0d segments %0d %s", halves, band_half, rows,
             half_done_cycles, half_done_pixels, event_index, segment_word.size(),
             errors + grant_errors == half_errors ? "match" : "MISMATCH");
    halves++;
    total_cycles += int'(half_done_cycles);
    total_walked += int'(half_done_pixels);
  endtask

  initial begin
    string header;
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/walk_dense.txt";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("freeze=%d", freeze_percent));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    void'($fgets(header, file));
    lanes_in_file = read_int(file);
    if (lanes_in_file != LANES) begin
      $fatal(1, "%s is written for %0d lanes, the engine has %0d", case_path, lanes_in_file, LANES);
    end

    for (int b = 0; b < 16; b++) begin
      for (int a = 0; a < 512; a++) begin
        memory[b][a] = '0;
      end
      dout[b] = '0;
    end
    bank_rdata = '0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    forever begin
      int band_half;
      band_half = read_int(file);
      if (band_half < 0) begin
        break;
      end
      begin
        int rows;
        int base_row;
        int threshold;
        int interval;
        int fit_error;
        int min_length;
        int cycles;
        int walked;
        int events;
        int grants;
        int words;
        rows = read_int(file);
        base_row = read_int(file);
        threshold = read_int(file);
        interval = read_int(file);
        fit_error = read_int(file);
        min_length = read_int(file);
        cycles = read_int(file);
        walked = read_int(file);
        events = read_int(file);
        grants = read_int(file);
        words = read_int(file);
        run_half(band_half, rows, base_row, threshold, interval, fit_error, min_length, cycles, walked, events, grants, words);
      end
    end
    $fclose(file);

    // A half with no rows ends at once
    @(negedge clk);
    half_rows = 5'd0;
    half_ready = 1'b1;
    @(negedge clk);
    while (!half_take) begin
      @(negedge clk);
    end
    half_ready = 1'b0;
    while (!half_done) begin
      @(negedge clk);
      if (walking) begin
        report("a half with no rows is walked");
      end
    end
    if (half_done_cycles != 0 || half_done_pixels != 0) begin
      report("a half with no rows gives counts");
    end

    $display("FIGURE walk_rate %0.3f", real'(total_walked) / real'(total_cycles));
    if (errors == 0 && grant_errors == 0) begin
      $display("%0d halves of %s match the model", halves, case_path);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d event errors, %0d grant errors", errors, grant_errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
