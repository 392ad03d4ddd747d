// Front end unit testbench: entries compared with the reference model
`timescale 1ns/1ps
module front_end_tb;

  localparam int MAX_PIXELS = 65536;
  localparam int MAX_CONFIG = 128;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         pix_valid = 1'b0;
  logic [7:0]   pix_data = '0;
  logic         pix_first = 1'b0;
  logic         pix_ready;
  logic [7:0]   cfg_grad_threshold = '0;
  logic [7:0]   cfg_anchor_threshold = '0;
  logic [3:0]   cfg_scan_interval = 4'd1;
  logic [7:0]   cfg_fit_error = '0;
  logic [9:0]   cfg_min_length = '0;
  logic [9:0]   cfg_frame_height = 10'd1;
  logic         frame_cut = 1'b0;
  logic         entry_valid;
  logic         entry_ready = 1'b0;
  logic [9:0]   entry_x;
  logic [9:0]   entry_y;
  logic [9:0]   entry_data;
  logic         entry_frame_last;
  logic         frame_cut_out;
  logic [7:0]   front_anchor_threshold;
  logic [3:0]   front_scan_interval;
  logic [7:0]   front_fit_error;
  logic [9:0]   front_min_length;
  logic [9:0]   front_frame_height;
  logic [191:0] lb_bist_dout;

  front_end dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_enable            (1'b0),
    .pix_valid              (pix_valid),
    .pix_data               (pix_data),
    .pix_first              (pix_first),
    .pix_ready              (pix_ready),
    .cfg_grad_threshold     (cfg_grad_threshold),
    .cfg_anchor_threshold   (cfg_anchor_threshold),
    .cfg_scan_interval      (cfg_scan_interval),
    .cfg_fit_error          (cfg_fit_error),
    .cfg_min_length         (cfg_min_length),
    .cfg_frame_height       (cfg_frame_height),
    .frame_cut              (frame_cut),
    .entry_valid            (entry_valid),
    .entry_ready            (entry_ready),
    .entry_x                (entry_x),
    .entry_y                (entry_y),
    .entry_data             (entry_data),
    .entry_frame_last       (entry_frame_last),
    .frame_cut_out          (frame_cut_out),
    .front_anchor_threshold (front_anchor_threshold),
    .front_scan_interval    (front_scan_interval),
    .front_fit_error        (front_fit_error),
    .front_min_length       (front_min_length),
    .front_frame_height     (front_frame_height),
    .lb_bist_en             (1'b0),
    .lb_bist_men            (1'b0),
    .lb_bist_wen            (1'b0),
    .lb_bist_ren            (1'b0),
    .lb_bist_addr           (8'd0),
    .lb_bist_din            (32'd0),
    .lb_bist_bm             (32'd0),
    .lb_bist_dout           (lb_bist_dout)
  );

  always #3.846 clk = !clk;

  // Case files
  logic [11:0] configs [MAX_CONFIG];
  logic [7:0]  pixels [MAX_PIXELS];
  logic [29:0] entries [MAX_PIXELS];

  int frames;
  int gap_percent = 0;
  int stall_percent = 0;
  int seed = 1;
  int cut_test = 0;
  int errors = 0;
  int cycles = 0;

  // Frames sent, and the frame whose entries are expected next
  int frame_start [MAX_CONFIG];
  int skip [MAX_CONFIG];
  int cut_at [MAX_CONFIG];
  int expect_frame = 0;
  int expect_index = 0;
  int cuts_sent = 0;
  int cuts_seen = 0;
  bit driver_done = 0;

  function automatic int field(int frame, int index);
    return int'(configs[1 + 6 * frame + index]);
  endfunction

  task automatic load_config(int frame);
    cfg_grad_threshold = 8'(field(frame, 0));
    cfg_anchor_threshold = 8'(field(frame, 1));
    cfg_scan_interval = 4'(field(frame, 2));
    cfg_fit_error = 8'(field(frame, 3));
    cfg_min_length = 10'(field(frame, 4));
    cfg_frame_height = 10'(field(frame, 5));
  endtask

  // Stimulus changes on the falling edge, so the rising edge sees it settled
  task automatic pulse_cut();
    @(negedge clk);
    frame_cut = 1'b1;
    @(negedge clk);
    frame_cut = 1'b0;
    cuts_sent++;
  endtask

  // Pixel source, one frame after the other as the stream control gives them
  initial begin : driver
    int base;
    int count;
    bit taken;
    wait (rst_n);
    base = 0;
    for (int f = 0; f < frames; f++) begin
      count = field(f, 5) * 640;
      frame_start[f] = base;
      @(negedge clk);
      load_config(f);
      if (skip[f] != 0) begin
        pulse_cut();
        base += count;
        continue;
      end
      for (int i = 0; i < count; i++) begin
        if (cut_at[f] == i) begin
          pix_valid = 1'b0;
          pulse_cut();
          break;
        end
        while (($urandom % 100) < gap_percent) begin
          pix_valid = 1'b0;
          @(negedge clk);
        end
        pix_valid = 1'b1;
        pix_data = pixels[base + i];
        pix_first = i == 0;
        do begin
          taken = pix_ready;
          @(negedge clk);
        end while (!taken);
      end
      pix_valid = 1'b0;
      pix_first = 1'b0;
      base += count;
    end
    driver_done = 1;
  end

  // Entry sink and checker
  always @(negedge clk) begin
    cycles++;
    entry_ready = ($urandom % 100) >= stall_percent;
    if (rst_n & frame_cut_out) begin
      cuts_seen++;
      if (cut_at[expect_frame] >= 0 && skip[expect_frame] == 0) begin
        expect_frame++;
        expect_index = 0;
      end
      while (expect_frame < frames && skip[expect_frame] != 0) begin
        expect_frame++;
        expect_index = 0;
      end
    end
    if (rst_n & entry_valid & entry_ready) begin
      logic [29:0] seen;
      logic [29:0] wanted;
      seen = {entry_frame_last, entry_y, entry_x, entry_data[8:0]};
      wanted = entries[frame_start[expect_frame] + expect_index];
      if (expect_frame >= frames) begin
        $display("ERROR entry after the last frame: %h", seen);
        errors++;
      end else if (seen !== wanted || entry_data[9] !== 1'b0) begin
        if (errors < 40) begin
          $display("ERROR frame %0d entry %0d: got %h, expected %h", expect_frame, expect_index, seen, wanted);
        end
        errors++;
      end
      if (front_frame_height !== 10'(field(expect_frame, 5)) || front_anchor_threshold !== 8'(field(expect_frame, 1))
          || front_scan_interval !== 4'(field(expect_frame, 2)) || front_fit_error !== 8'(field(expect_frame, 3))
          || front_min_length !== 10'(field(expect_frame, 4))) begin
        if (errors < 40) begin
          $display("ERROR frame %0d: configuration copy differs", expect_frame);
        end
        errors++;
      end
      expect_index++;
      if (entry_frame_last) begin
        expect_frame++;
        expect_index = 0;
        while (expect_frame < frames && skip[expect_frame] != 0) begin
          expect_frame++;
        end
      end
    end
  end

  initial begin
    string path;
    path = "build/unit_front";
    void'($value$plusargs("cases=%s", path));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cut=%d", cut_test));
    void'($urandom(seed));
    $readmemh({path, "/front_end_configs.hex"}, configs);
    $readmemh({path, "/front_end_pixels.hex"}, pixels);
    $readmemh({path, "/front_end_entries.hex"}, entries);
    frames = int'(configs[0]);
    for (int f = 0; f < frames; f++) begin
      skip[f] = 0;
      cut_at[f] = -1;
    end
    // Cut the first frame inside its input, and the third and fourth before
    // they start, while the second still completes its last rows
    if (cut_test != 0) begin
      cut_at[0] = 3000 + int'($urandom % 6000);
      skip[2] = 1;
      skip[3] = 1;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
  end

  // End and watchdog
  initial begin
    wait (rst_n);
    while (!(driver_done && expect_frame >= frames) && cycles < 200000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (cycles >= 200000) begin
      $display("watchdog: frame %0d entry %0d after %0d cycles", expect_frame, expect_index, cycles);
      errors++;
    end
    if (cuts_seen != cuts_sent) begin
      $display("frame cuts: %0d sent, %0d passed on", cuts_sent, cuts_seen);
      errors++;
    end
    $display("FIGURE cycles %0d", cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("front end entries differ from the model");
    end
    $finish;
  end

endmodule
