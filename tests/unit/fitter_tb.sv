// Unit testbench of line_fitter against the fitting rules computed directly
`timescale 1ns/1ps

module fitter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance;
  logic        ev_valid = 1'b0;
  logic        ev_start = 1'b0;
  logic        ev_take = 1'b0;
  logic        ev_turn = 1'b0;
  logic        ev_end = 1'b0;
  logic [9:0]  ev_anchor_x = '0;
  logic [3:0]  ev_anchor_r = '0;
  logic        ev_dir = 1'b0;
  logic [9:0]  ev_x = '0;
  logic [3:0]  ev_r = '0;
  logic [7:0]  fit_error = '0;
  logic [9:0]  min_length = '0;
  logic [9:0]  base_row = '0;
  logic        seg_valid;
  logic        seg_ready = 1'b0;
  logic [63:0] seg_word;
  logic        busy;
  logic        queue_full_soon;

  line_fitter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .advance        (advance),
    .ev_valid       (ev_valid),
    .ev_start       (ev_start),
    .ev_take        (ev_take),
    .ev_turn        (ev_turn),
    .ev_end         (ev_end),
    .ev_anchor_x    (ev_anchor_x),
    .ev_anchor_r    (ev_anchor_r),
    .ev_dir         (ev_dir),
    .ev_x           (ev_x),
    .ev_r           (ev_r),
    .fit_error      (fit_error),
    .min_length     (min_length),
    .base_row       (base_row),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_word       (seg_word),
    .busy           (busy),
    .queue_full_soon(queue_full_soon)
  );

  always #3.846 clk = ~clk;

  // Test settings
  string test_name;
  int    seed;
  int    ready_percent;
  int    freeze_percent;
  int    late_freeze;
  int    errors = 0;
  int    words_seen = 0;
  int    walks_done = 0;

  // Freeze as the segment output raises it, one register after the fitter's request, with an
  // optional second register to stand for a walk engine that registers it again
  logic freeze_first = 1'b0;
  logic freeze_second = 1'b0;
  logic extra_freeze = 1'b0;

  always @(posedge clk) begin
    freeze_first <= queue_full_soon;
    freeze_second <= freeze_first;
    extra_freeze <= ($urandom_range(99) < freeze_percent);
    seg_ready <= ($urandom_range(99) < ready_percent);
  end

  assign advance = !(late_freeze != 0 ? (freeze_first || freeze_second) : freeze_first) && !extra_freeze;

  // Reference fitter
  // Sums are kept relative to each segment's first pixel, as the specification states them.
  typedef struct {
    int     n;
    longint su;
    longint sv;
    longint suu;
    longint suv;
    int     origin_x;
    int     origin_r;
    int     first_x;
    int     first_r;
    int     last_x;
    int     last_r;
    int     last_d1_x;
    int     last_d1_r;
    int     last_d2_x;
    int     last_d2_r;
    bit     has_d1;
    bit     has_d2;
  } segment_t;

  logic [63:0] expected[$];
  segment_t    anchor_segment;
  segment_t    current_segment;
  bit          current_is_anchor;
  bit          anchor_open;
  int          walk_dir;
  int          walk_fit_error;
  int          walk_min_length;
  int          walk_base_row;
  int          longest_fit = 0;
  int          misfits = 0;

  function automatic void coordinates(input segment_t s, input int x, input int r, output longint u, output longint v);
    longint du;
    longint dv;
    du = x - s.origin_x;
    dv = r - s.origin_r;
    if (walk_dir == 1) begin
      u = dv;
      v = du;
    end else begin
      u = du;
      v = dv;
    end
  endfunction

  function automatic bit fits(input segment_t s, input int x, input int r);
    longint u;
    longint v;
    longint d;
    longint e_term;
    longint b;
    longint e;
    if (s.n < 2) begin
      return 1'b1;
    end
    coordinates(s, x, r, u, v);
    d = s.n * s.suu - s.su * s.su;
    e_term = s.sv * s.suu - s.su * s.suv;
    b = s.n * s.suv - s.su * s.sv;
    e = d * v - e_term - b * u;
    if (e < 0) begin
      e = -e;
    end
    return 4 * e <= longint'(walk_fit_error) * d;
  endfunction

  function automatic segment_t new_segment(input int x, input int r);
    segment_t s;
    s = '{default: 0};
    s.origin_x = x;
    s.origin_r = r;
    return s;
  endfunction

  function automatic void add_pixel(inout segment_t s, input int x, input int r, input int phase);
    longint u;
    longint v;
    coordinates(s, x, r, u, v);
    if (s.n == 0) begin
      s.first_x = x;
      s.first_r = r;
    end
    s.n++;
    s.su += u;
    s.sv += v;
    s.suu += u * u;
    s.suv += u * v;
    s.last_x = x;
    s.last_r = r;
    if (phase == 1) begin
      s.last_d1_x = x;
      s.last_d1_r = r;
      s.has_d1 = 1'b1;
    end
    if (phase == 2) begin
      s.last_d2_x = x;
      s.last_d2_r = r;
      s.has_d2 = 1'b1;
    end
  endfunction

  function automatic void close_segment(input segment_t s, input bit is_anchor);
    int sx;
    int sr;
    int ex;
    int er;
    if (is_anchor) begin
      sx = s.has_d2 ? s.last_d2_x : s.origin_x;
      sr = s.has_d2 ? s.last_d2_r : s.origin_r;
      ex = s.has_d1 ? s.last_d1_x : s.origin_x;
      er = s.has_d1 ? s.last_d1_r : s.origin_r;
    end else begin
      sx = s.first_x;
      sr = s.first_r;
      ex = s.last_x;
      er = s.last_r;
    end
    if (s.n >= walk_min_length) begin
      expected.push_back({2'b01, 11'd0, 1'(walk_dir), 10'(s.n), 10'(walk_base_row + er), 10'(ex),
                          10'(walk_base_row + sr), 10'(sx)});
    end
  endfunction

  function automatic void reference_start(input int ax, input int ar);
    anchor_segment = new_segment(ax, ar);
    add_pixel(anchor_segment, ax, ar, 0);
    current_segment = anchor_segment;
    current_is_anchor = 1'b1;
    anchor_open = 1'b1;
  endfunction

  function automatic void reference_take(input int x, input int r, input int phase);
    if (fits(current_segment, x, r)) begin
      add_pixel(current_segment, x, r, phase);
      if (current_segment.n > longest_fit) begin
        longest_fit = current_segment.n;
      end
      if (current_is_anchor) begin
        anchor_segment = current_segment;
      end
      return;
    end
    misfits++;
    if (current_is_anchor && phase == 1) begin
      anchor_segment = current_segment;
    end else begin
      close_segment(current_segment, current_is_anchor);
      if (current_is_anchor) begin
        anchor_open = 1'b0;
      end
    end
    current_segment = new_segment(x, r);
    add_pixel(current_segment, x, r, phase);
    current_is_anchor = 1'b0;
  endfunction

  function automatic void reference_turn();
    if (!current_is_anchor) begin
      close_segment(current_segment, 1'b0);
    end
    current_segment = anchor_segment;
    current_is_anchor = 1'b1;
  endfunction

  function automatic void reference_end();
    if (!current_is_anchor) begin
      close_segment(current_segment, 1'b0);
    end
    if (anchor_open) begin
      close_segment(current_is_anchor ? current_segment : anchor_segment, 1'b1);
    end
  endfunction

  // Event driver
  // Events are held, like the lane's registers, until an advance cycle takes them. Inputs change on
  // the falling edge, where advance already shows whether the next rising edge takes them.
  int advance_count = 0;
  int last_accept = -100;

  always @(posedge clk) begin
    if (advance) begin
      advance_count <= advance_count + 1;
    end
  end

  task automatic send_event(input bit start, input bit take, input bit turn, input bit finish, input int x, input int r);
    int gap;
    gap = 4 + (($urandom_range(3) == 0) ? $urandom_range(6) : 0);
    @(negedge clk);
    while (advance_count - last_accept < gap) begin
      @(negedge clk);
    end
    ev_valid = 1'b1;
    ev_start = start;
    ev_take = take;
    ev_turn = turn;
    ev_end = finish;
    ev_x = 10'(x);
    ev_r = 4'(r);
    while (!advance) begin
      @(negedge clk);
    end
    last_accept = advance_count;
    @(negedge clk);
    ev_valid = 1'b0;
    ev_start = 1'b0;
    ev_take = 1'b0;
    ev_turn = 1'b0;
    ev_end = 1'b0;
    ev_x = 10'($urandom_range(1023));
    ev_r = 4'($urandom_range(15));
  endtask

  // Walk shapes
  int path_x[$];
  int path_r[$];

  // Build one direction of a walk from the anchor, stepping the cross coordinate by -1, 0 or +1.
  // The shape picks how often the cross coordinate moves.
  task automatic make_path(input int dir, input int ax, input int ar, input int forward, input int rows,
                           input int length, input int shape);
    int x;
    int r;
    int slope;
    int step;
    path_x.delete();
    path_r.delete();
    x = ax;
    r = ar;
    slope = $urandom_range(2) - 1;
    for (int i = 0; i < length; i++) begin
      case (shape)
        0: step = 0;
        1: step = ($urandom_range(7) == 0) ? slope : 0;
        2: step = ($urandom_range(2) == 0) ? slope : 0;
        3: step = $urandom_range(2) - 1;
        4: step = ((i / 20) % 2 == 0) ? 1 : -1;
        default: step = ($urandom_range(30) == 0) ? ($urandom_range(2) - 1) : slope * int'(i % 5 == 0);
      endcase
      if (dir == 0) begin
        x = x + forward;
        r = r + step;
        if (x < 0 || x > 639) begin
          break;
        end
        if (r < 0 || r >= rows) begin
          r = r - 2 * step;
          if (r < 0 || r >= rows) begin
            r = r + step;
          end
        end
      end else begin
        r = r + forward;
        x = x + step;
        if (r < 0 || r >= rows) begin
          break;
        end
        if (x < 0 || x > 639) begin
          x = x - 2 * step;
        end
      end
      path_x.push_back(x);
      path_r.push_back(r);
    end
  endtask

  // One whole walk: reference first, then the events
  task automatic run_walk(input int dir, input int ax, input int ar, input int rows, input int len1,
                          input int len2, input int shape1, input int shape2);
    int d1_x[$];
    int d1_r[$];
    int d2_x[$];
    int d2_r[$];

    walk_dir = dir;
    ev_dir = 1'(dir);
    ev_anchor_x = 10'(ax);
    ev_anchor_r = 4'(ar);

    make_path(dir, ax, ar, 1, rows, len1, shape1);
    d1_x = path_x;
    d1_r = path_r;
    make_path(dir, ax, ar, -1, rows, len2, shape2);
    d2_x = path_x;
    d2_r = path_r;

    reference_start(ax, ar);
    foreach (d1_x[i]) begin
      reference_take(d1_x[i], d1_r[i], 1);
    end
    reference_turn();
    foreach (d2_x[i]) begin
      reference_take(d2_x[i], d2_r[i], 2);
    end
    reference_end();

    if (d1_x.size() > 0) begin
      send_event(1'b1, 1'b1, 1'b0, 1'b0, d1_x[0], d1_r[0]);
      for (int i = 1; i < d1_x.size(); i++) begin
        send_event(1'b0, 1'b1, 1'b0, 1'b0, d1_x[i], d1_r[i]);
      end
      send_event(1'b0, 1'b0, 1'b1, 1'b0, 0, 0);
    end else begin
      send_event(1'b1, 1'b0, 1'b1, 1'b0, 0, 0);
    end
    foreach (d2_x[i]) begin
      send_event(1'b0, 1'b1, 1'b0, 1'b0, d2_x[i], d2_r[i]);
    end
    send_event(1'b0, 1'b0, 1'b0, 1'b1, 0, 0);
    walks_done++;
  endtask

  // Configuration of a walk, held until the fitter has taken the start
  task automatic set_config(input int error_limit, input int length_limit, input int row);
    walk_fit_error = error_limit;
    walk_min_length = length_limit;
    walk_base_row = row;
    fit_error = 8'(error_limit);
    min_length = 10'(length_limit);
    base_row = 10'(row);
  endtask

  function automatic int pick_min_length();
    case ($urandom_range(5))
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 640;
      default: return $urandom_range(12);
    endcase
  endfunction

  function automatic int pick_fit_error();
    case ($urandom_range(4))
      0: return 0;
      1: return 255;
      default: return $urandom_range(12);
    endcase
  endfunction

  task automatic random_walk();
    int dir;
    int rows;
    int ax;
    int ar;
    int limit1;
    int limit2;
    dir = $urandom_range(1);
    rows = ($urandom_range(3) == 0) ? 1 + $urandom_range(15) : 16;
    ar = $urandom_range(rows - 1);
    ax = ($urandom_range(4) == 0) ? (($urandom_range(1) == 0) ? 0 : 639) : $urandom_range(639);
    limit1 = (dir == 0) ? (($urandom_range(5) == 0) ? 640 : $urandom_range(80)) : 16;
    limit2 = (dir == 0) ? (($urandom_range(5) == 0) ? 640 : $urandom_range(80)) : 16;
    set_config(pick_fit_error(), pick_min_length(), 16 * $urandom_range(63));
    run_walk(dir, ax, ar, rows, $urandom_range(limit1), $urandom_range(limit2), $urandom_range(5),
             $urandom_range(5));
  endtask

  // Walks at the widths' limits
  task automatic extreme_walks();
    int lengths[4] = '{0, 1, 2, 640};
    foreach (lengths[k]) begin
      // The full row in one segment, with the cross coordinate swinging over all 16 rows
      set_config(255, lengths[k], 1008);
      run_walk(0, 0, 0, 16, 639, 0, 4, 0);
      set_config(255, lengths[k], 0);
      run_walk(0, 639, 15, 16, 0, 639, 0, 4);
      set_config(255, lengths[k], 496);
      run_walk(0, 320, 7, 16, 319, 320, 3, 3);
      // A straight row with no tolerance, then every pixel a misfit of a zig-zag
      set_config(0, lengths[k], 16);
      run_walk(0, 100, 8, 16, 539, 100, 0, 0);
      set_config(0, lengths[k], 32);
      run_walk(0, 300, 8, 16, 200, 200, 3, 3);
      // Vertical walks over the whole half
      set_config(255, lengths[k], 1008);
      run_walk(1, 0, 0, 16, 15, 0, 3, 0);
      set_config(255, lengths[k], 64);
      run_walk(1, 639, 15, 16, 0, 15, 4, 3);
      set_config(3, lengths[k], 64);
      run_walk(1, 320, 7, 16, 8, 7, 3, 3);
    end
  endtask

  // Output check
  logic [63:0] held_word;
  bit          held = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && !seg_valid) begin
        $error("seg_valid fell before the word was taken");
        errors++;
      end
      if (held && seg_valid && seg_word != held_word) begin
        $error("seg_word changed before it was taken");
        errors++;
      end
      held <= seg_valid && !seg_ready;
      held_word <= seg_word;
      if (seg_valid && seg_ready) begin
        words_seen++;
        if (expected.size() == 0) begin
          $error("unexpected word %h", seg_word);
          errors++;
        end else begin
          if (seg_word != expected[0]) begin
            $error("word %0d is %h, expected %h", words_seen, seg_word, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ready_percent = 60;
    freeze_percent = 10;
    late_freeze = 0;
    if (test_name == "pressure") begin
      ready_percent = 4;
      freeze_percent = 0;
      late_freeze = 1;
    end
    if (test_name == "extremes") begin
      ready_percent = 100;
      freeze_percent = 0;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (busy || seg_valid) begin
      $error("busy or valid after reset");
      errors++;
    end

    if (test_name == "extremes") begin
      extreme_walks();
    end else begin
      for (int i = 0; i < ((test_name == "pressure") ? 150 : 600); i++) begin
        random_walk();
      end
    end

    // Drain
    seg_ready <= 1'b1;
    ready_percent = 100;
    repeat (40) @(posedge clk);
    while (busy) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d words missing", expected.size());
      errors++;
    end
    $display("walks %0d, words %0d, misfits %0d, longest fit %0d", walks_done, words_seen, misfits, longest_fit);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
