// Band buffer testbench: store, half hand-off, walk reads and marks, BIST port
`timescale 1ns/1ps
module band_buffer_tb;

  localparam int WIDTH = 640;
  localparam int MAX_HALVES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.846 clk = !clk;

  logic         entry_valid = 1'b0;
  logic         entry_ready;
  logic [9:0]   entry_x = '0;
  logic [9:0]   entry_y = '0;
  logic [9:0]   entry_data = '0;
  logic         entry_frame_last = 1'b0;
  logic         frame_cut_out = 1'b0;
  logic [7:0]   front_anchor_threshold = '0;
  logic [3:0]   front_scan_interval = 4'd1;
  logic [7:0]   front_fit_error = '0;
  logic [9:0]   front_min_length = '0;
  logic [9:0]   front_frame_height = 10'd1;
  logic [15:0]  bank_en = '0;
  logic [15:0]  bank_mark = '0;
  logic [143:0] bank_addr = '0;
  logic [31:0]  bank_slot = '0;
  logic [511:0] bank_rdata;
  logic [3:0]   slot_bank = '0;
  logic         store_enable = 1'b0;
  logic         store_any = 1'b1;
  logic         half_ready;
  logic         half_index;
  logic [4:0]   half_rows;
  logic [9:0]   half_base_row;
  logic         half_last;
  logic         half_cut;
  logic [7:0]   half_anchor_threshold;
  logic [3:0]   half_scan_interval;
  logic [7:0]   half_fit_error;
  logic [9:0]   half_min_length;
  logic         half_take = 1'b0;
  logic         half_release = 1'b0;
  logic         bank_bist_en = 1'b0;
  logic         bank_bist_men = 1'b0;
  logic         bank_bist_wen = 1'b0;
  logic         bank_bist_ren = 1'b0;
  logic [8:0]   bank_bist_addr = '0;
  logic [31:0]  bank_bist_din = '0;
  logic [31:0]  bank_bist_bm = '0;
  logic [511:0] bank_bist_dout;

  band_buffer dut (.*);

  int errors = 0;
  int seed = 1;
  int gap_percent = 20;
  int freeze_percent = 20;

  task automatic fail(string text);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
    errors++;
  endtask

  function automatic logic [8:0] data_of(int frame, int x, int y);
    return 9'((frame * 131 + x * 7 + y * 61 + (x >> 3) * 5) ^ (y << 4));
  endfunction

  // Frames: height, entries sent before a cut (-1 for none)
  int heights [7] = '{20, 16, 5, 3, 33, 40, 2};
  int cut_after [7] = '{-1, -1, 1000, 0, -1, 16 * WIDTH, -1};

  // Halves expected in order
  int expect_rows [MAX_HALVES];
  int expect_base [MAX_HALVES];
  int expect_last [MAX_HALVES];
  int expect_cut [MAX_HALVES];
  int expect_frame [MAX_HALVES];
  int halves_expected = 0;
  int halves_walked = 0;

  task automatic expect_half(int frame, int rows, int base, int last, int cut);
    expect_rows[halves_expected] = rows;
    expect_base[halves_expected] = base;
    expect_last[halves_expected] = last;
    expect_cut[halves_expected] = cut;
    expect_frame[halves_expected] = frame;
    halves_expected++;
  endtask

  // Entry source, as the front end gives entries
  bit source_done = 0;
  initial begin : source
    bit taken;
    wait (rst_n);
    for (int f = 0; f < 7; f++) begin
      int sent;
      int height;
      height = heights[f];
      sent = 0;
      @(negedge clk);
      front_anchor_threshold = 8'(f + 10);
      front_scan_interval = 4'(f + 1);
      front_fit_error = 8'(f + 20);
      front_min_length = 10'(f + 30);
      front_frame_height = 10'(height);
      for (int y = 0; y < height && sent != cut_after[f]; y++) begin
        for (int x = 0; x < WIDTH && sent != cut_after[f]; x++) begin
          while (($urandom % 100) < gap_percent) begin
            entry_valid = 1'b0;
            @(negedge clk);
          end
          entry_valid = 1'b1;
          entry_x = 10'(x);
          entry_y = 10'(y);
          entry_data = {1'b0, data_of(f, x, y)};
          entry_frame_last = (y == height - 1) && (x == WIDTH - 1);
          // entry_ready depends on the entry's bank, so let it settle first
          do begin
            #1;
            taken = entry_ready;
            @(negedge clk);
          end while (!taken);
          sent++;
        end
      end
      entry_valid = 1'b0;
      if (cut_after[f] >= 0) begin
        frame_cut_out = 1'b1;
        @(negedge clk);
        frame_cut_out = 1'b0;
      end
    end
    source_done = 1;
  end

  // Walk side: take each half, read every entry of it, mark every fifth and
  // read the marked ones back, with the reserved bank rotating by 5 and freezes
  int walk_cycle = 0;

  typedef struct {
    bit       valid;
    int       x;
    int       r;
    bit       used;
  } access_t;

  access_t in_flight [2][16];
  logic [31:0] held [16];

  function automatic int bank_of(int x, int r);
    return (x + 3 * r) % 16;
  endfunction

  function automatic int word_of(int half, int x, int r);
    return half * 214 + (40 * r + x / 16) / 3;
  endfunction

  function automatic int slot_of(int x, int r);
    return (40 * r + x / 16) % 3;
  endfunction

  task automatic walk_half(int number);
    int half;
    int rows;
    int frame;
    int next [16];
    int pass;
    bit busy;
    bit walked;
    half = int'(half_index);
    rows = int'(half_rows);
    frame = expect_frame[number];
    if (rows != expect_rows[number] || (rows != 0 && int'(half_base_row) != expect_base[number]) || int'(half_last) != expect_last[number]
        || int'(half_cut) != expect_cut[number]) begin
      fail($sformatf("half %0d: rows %0d base %0d last %0d cut %0d, expected %0d %0d %0d %0d", number, rows,
                     half_base_row, half_last, half_cut, expect_rows[number], expect_base[number],
                     expect_last[number], expect_cut[number]));
    end
    if (rows != 0 && (int'(half_anchor_threshold) != frame + 10 || int'(half_scan_interval) != frame + 1
        || int'(half_fit_error) != frame + 20 || int'(half_min_length) != frame + 30)) begin
      fail($sformatf("half %0d: configuration tags differ", number));
    end
    half_take = 1'b1;
    @(negedge clk);
    half_take = 1'b0;
    if (half_ready && half_index == 1'(half)) begin
      fail("half still offered after its take");
    end
    store_any = 1'b0;
    for (int b = 0; b < 16; b++) begin
      held[b] = bank_rdata[32 * b +: 32];
    end
    // Each bank steps through its entries of the half: read all, mark every
    // fifth, then read all again
    walked = 0;
    for (pass = 0; pass < 3; pass++) begin
      for (int b = 0; b < 16; b++) begin
        next[b] = 0;
      end
      busy = 1;
      while (busy) begin
        bank_en = '0;
        bank_mark = '0;
        if (walked) begin
          slot_bank = 4'(slot_bank + 4'd5);
        end
        walked = 0;
        if (($urandom % 100) >= freeze_percent) begin
          busy = 0;
          for (int b = 0; b < 16; b++) begin
            int x;
            int r;
            int index;
            in_flight[0][b].valid = 0;
            // entries of bank b in row order: r, then x ascending
            while (next[b] < rows * 40) begin
              index = next[b];
              r = index / 40;
              x = 16 * (index % 40) + ((b - 3 * r) % 16 + 16) % 16;
              if (pass != 1 || (index % 5) == 0) begin
                break;
              end
              next[b]++;
            end
            if (next[b] >= rows * 40) begin
              continue;
            end
            busy = 1;
            if (slot_bank == 4'(b) || ($urandom % 4) == 0) begin
              continue;
            end
            bank_en[b] = 1'b1;
            bank_mark[b] = (pass == 1);
            bank_addr[9 * b +: 9] = 9'(word_of(half, x, r));
            bank_slot[2 * b +: 2] = 2'(slot_of(x, r));
            in_flight[0][b].valid = (pass != 1);
            in_flight[0][b].x = x;
            in_flight[0][b].r = r;
            in_flight[0][b].used = (pass == 2) && (index % 5) == 0;
            next[b]++;
          end
          walk_cycle++;
          walked = 1;
        end else begin
          for (int b = 0; b < 16; b++) begin
            in_flight[0][b].valid = 0;
          end
        end
        @(negedge clk);
        // Data of an access made two cycles ago are on bank_rdata now, and a
        // bank with no read then keeps its word through marks and stores
        for (int b = 0; b < 16; b++) begin
          if (!in_flight[1][b].valid && bank_rdata[32 * b +: 32] !== held[b]) begin
            fail($sformatf("bank %0d read data changed without a read", b));
          end
          held[b] = bank_rdata[32 * b +: 32];
          if (in_flight[1][b].valid) begin
            logic [9:0] seen;
            seen = bank_rdata[32 * b + 10 * slot_of(in_flight[1][b].x, in_flight[1][b].r) +: 10];
            if (seen !== {1'(in_flight[1][b].used), data_of(frame, in_flight[1][b].x, expect_base[number] + in_flight[1][b].r)}) begin
              fail($sformatf("half %0d (%0d, %0d): read %h", number, in_flight[1][b].x, in_flight[1][b].r, seen));
            end
          end
          in_flight[1][b] = in_flight[0][b];
        end
      end
    end
    bank_en = '0;
    bank_mark = '0;
    @(negedge clk);
    for (int b = 0; b < 16; b++) begin
      if (in_flight[1][b].valid) begin
        logic [9:0] seen;
        seen = bank_rdata[32 * b + 10 * slot_of(in_flight[1][b].x, in_flight[1][b].r) +: 10];
        if (seen !== {1'(in_flight[1][b].used), data_of(frame, in_flight[1][b].x, expect_base[number] + in_flight[1][b].r)}) begin
          fail($sformatf("half %0d (%0d, %0d): read %h", number, in_flight[1][b].x, in_flight[1][b].r, seen));
        end
      end
      in_flight[1][b].valid = 0;
    end
    if (walked) begin
      slot_bank = 4'(slot_bank + 4'd5);
    end
    store_any = 1'b1;
    half_release = 1'b1;
    @(negedge clk);
    half_release = 1'b0;
  endtask

  initial begin : walker
    for (int f = 0; f < 7; f++) begin
      if (cut_after[f] >= 0) begin
        for (int top = 0; top + 16 <= cut_after[f] / WIDTH; top += 16) begin
          expect_half(f, 16, top, 0, 0);
        end
        expect_half(f, 0, 0, 1, 1);
      end else begin
        for (int top = 0; top < heights[f]; top += 16) begin
          expect_half(f, (heights[f] - top > 16) ? 16 : heights[f] - top, top, int'(top + 16 >= heights[f]), 0);
        end
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("freeze=%d", freeze_percent));
    void'($urandom(seed));
    for (int b = 0; b < 16; b++) begin
      in_flight[0][b].valid = 0;
      in_flight[1][b].valid = 0;
      held[b] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    store_enable = 1'b1;
    while (!(source_done && halves_walked == halves_expected)) begin
      @(negedge clk);
      if (half_ready) begin
        if (halves_walked >= halves_expected) begin
          fail("half offered that was not expected");
          break;
        end
        repeat ($urandom % 200) @(negedge clk);
        walk_half(halves_walked);
        halves_walked++;
      end
    end
    bist_check();
    $display("halves walked %0d, walk cycles %0d", halves_walked, walk_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("band buffer checks failed");
    end
    $finish;
  end

  // BIST port: write a word into every bank, read it back two cycles later
  task automatic bist_check();
    @(negedge clk);
    bank_bist_en = 1'b1;
    bank_bist_men = 1'b1;
    bank_bist_wen = 1'b1;
    bank_bist_bm = '1;
    bank_bist_addr = 9'd300;
    bank_bist_din = 32'h5a5a_1234;
    @(negedge clk);
    bank_bist_wen = 1'b0;
    bank_bist_ren = 1'b1;
    @(negedge clk);
    bank_bist_men = 1'b0;
    bank_bist_ren = 1'b0;
    @(negedge clk);
    if (bank_bist_dout !== {16{32'h5a5a_1234}}) begin
      fail("BIST read differs");
    end
    bank_bist_en = 1'b0;
  endtask

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog: %0d of %0d halves walked", halves_walked, halves_expected);
    $finish;
  end

endmodule
