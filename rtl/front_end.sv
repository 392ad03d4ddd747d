// Front end: 5x5 Gaussian, 3x3 Sobel and one 10-bit entry per pixel.
// A frame is processed in steps of 644 columns (640 pixels and four columns to
// flush the row windows). Step n takes line n (or line H-1 again once the
// input has ended), writes it into raw buffer n mod 4 and smooths line n-2 from
// the four raw buffers, then smooths buffer n mod 2 and grades line n-3. Three
// column counters follow the same advance with the lags of the two filters,
// so every stage knows its own step and column.
module front_end
  import truss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         pix_valid,
  input  logic [7:0]   pix_data,
  input  logic         pix_first,
  output logic         pix_ready,

  input  logic [7:0]   cfg_grad_threshold,
  input  logic [7:0]   cfg_anchor_threshold,
  input  logic [3:0]   cfg_scan_interval,
  input  logic [7:0]   cfg_fit_error,
  input  logic [9:0]   cfg_min_length,
  input  logic [9:0]   cfg_frame_height,
  input  logic         frame_cut,

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [9:0]   entry_x,
  output logic [9:0]   entry_y,
  output logic [9:0]   entry_data,
  output logic         entry_frame_last,
  output logic         frame_cut_out,

  output logic [7:0]   front_anchor_threshold,
  output logic [3:0]   front_scan_interval,
  output logic [7:0]   front_fit_error,
  output logic [9:0]   front_min_length,
  output logic [9:0]   front_frame_height,

  input  logic         lb_bist_en,
  input  logic         lb_bist_men,
  input  logic         lb_bist_wen,
  input  logic         lb_bist_ren,
  input  logic [7:0]   lb_bist_addr,
  input  logic [31:0]  lb_bist_din,
  input  logic [31:0]  lb_bist_bm,
  output logic [191:0] lb_bist_dout
);

  // Columns of a step and the lags of the two filters
  localparam int          STEP_COLUMNS = LINE_WIDTH + 4;
  localparam logic [9:0]  LAST_COLUMN = 10'(STEP_COLUMNS - 1);
  localparam logic [9:0]  LAST_PIXEL = 10'(LINE_WIDTH - 1);
  localparam logic [9:0]  SMOOTH_START = 10'(STEP_COLUMNS - 7);
  localparam logic [9:0]  ENTRY_START = 10'(STEP_COLUMNS - 11);
  localparam logic [10:0] STEP_BEFORE = 11'h7ff;
  localparam logic [10:0] ROW_BEFORE = 11'h7fc;

  logic         running;
  logic         pixels_due;
  logic [1:0]   cuts_pending;
  logic         cut_release;
  logic         advance;
  logic         need_pixel;
  logic         start;
  logic         output_room;
  logic         entry_push;
  logic         entry_pop;
  logic [1:0]   entry_count;

  logic [7:0]   grad_threshold;
  logic [10:0]  height;

  logic [9:0]   raw_column;
  logic [10:0]  raw_step;
  logic [9:0]   raw_column_next;
  logic [9:0]   smooth_column;
  logic [10:0]  smooth_step;
  logic [9:0]   smooth_column_next;
  logic [9:0]   entry_column;
  logic [10:0]  entry_row;
  logic         entry_here;
  logic         frame_done;

  logic         raw_read;
  logic         raw_read_done;
  logic [3:0]   raw_write;
  logic [7:0]   raw_addr;
  logic [31:0]  raw_din;
  logic [31:0]  raw_dout [4];
  logic [31:0]  raw_capture [4];
  logic [31:0]  raw_word [4];
  logic [23:0]  raw_collect;
  logic [7:0]   raw_byte [4];
  logic [7:0]   tap [1:4];
  logic [7:0]   live;
  logic [7:0]   row [1:4];
  logic         input_step;

  logic         smooth_read;
  logic         smooth_read_done;
  logic [1:0]   smooth_write;
  logic [7:0]   smooth_addr;
  logic [31:0]  smooth_din;
  logic [31:0]  smooth_dout [2];
  logic [31:0]  smooth_capture [2];
  logic [31:0]  smooth_word [2];
  logic [23:0]  smooth_collect;
  logic [7:0]   smooth_byte [2];
  logic [7:0]   smooth;
  logic [7:0]   above;
  logic [7:0]   centre;
  logic [7:0]   below;
  logic         top_clamp;
  logic         bottom_clamp;

  logic [7:0]   mag;
  logic         dir;

  logic         pipe_clk;
  logic         raw_word_clk;
  logic         smooth_word_clk;
  logic         raw_capture_clk;
  logic         smooth_capture_clk;

  logic [29:0]  head;
  logic [29:0]  tail;
  logic [29:0]  fresh;

  // Frame control
  assign need_pixel = input_step & (raw_column < 10'(LINE_WIDTH));
  assign output_room = entry_count != 2'd2;
  assign pix_ready = running & need_pixel & output_room;
  assign advance = running & output_room & (!need_pixel | pix_valid);
  assign start = !running & (cuts_pending == 2'd0) & (entry_count == 2'd0) & pix_valid & pix_first;
  assign entry_here = (entry_column < 10'(LINE_WIDTH)) & !entry_row[10] & (entry_row < height);
  assign frame_done = (entry_column == LAST_PIXEL) & (entry_row == height - 11'd1);
  assign entry_push = advance & entry_here;
  assign entry_pop = entry_valid & entry_ready;

  // A cut drops the running frame only while some of its pixels are due. A
  // cut that comes later belongs to a frame that has not started here, and
  // is passed on once the running frame's last entry has left.
  assign cut_release = (cuts_pending != 2'd0) & !running & (entry_count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pixels_due <= 1'b0;
      cuts_pending <= '0;
      frame_cut_out <= 1'b0;
    end else begin
      frame_cut_out <= cut_release;
      cuts_pending <= cuts_pending + 2'(frame_cut) - 2'(cut_release);
      if (start) begin
        running <= 1'b1;
        pixels_due <= 1'b1;
      end else if (frame_cut & pixels_due) begin
        running <= 1'b0;
        pixels_due <= 1'b0;
      end else if (advance & frame_done) begin
        running <= 1'b0;
      end else if (pix_ready & pix_valid & (raw_step == height - 11'd1) & (raw_column == LAST_PIXEL)) begin
        pixels_due <= 1'b0;
      end
    end
  end

  // Configuration copy of the running frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_threshold <= '0;
      height <= 11'd1;
      front_anchor_threshold <= '0;
      front_scan_interval <= 4'd1;
      front_fit_error <= '0;
      front_min_length <= '0;
      front_frame_height <= 10'd1;
    end else if (start) begin
      grad_threshold <= cfg_grad_threshold;
      height <= {1'b0, cfg_frame_height};
      front_anchor_threshold <= cfg_anchor_threshold;
      front_scan_interval <= cfg_scan_interval;
      front_fit_error <= cfg_fit_error;
      front_min_length <= cfg_min_length;
      front_frame_height <= cfg_frame_height;
    end
  end

  // Steps that take a line from the input, kept in a register because
  // advance and the clock gates hang on it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_step <= 1'b0;
    end else if (start) begin
      input_step <= 1'b1;
    end else if (advance & (raw_column == LAST_COLUMN) & (raw_step + 11'd1 == height)) begin
      input_step <= 1'b0;
    end
  end

  // Column counters of the three stages
  assign raw_column_next = (raw_column == LAST_COLUMN) ? 10'd0 : raw_column + 10'd1;
  assign smooth_column_next = (smooth_column == LAST_COLUMN) ? 10'd0 : smooth_column + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_column <= '0;
      raw_step <= '0;
      smooth_column <= SMOOTH_START;
      smooth_step <= STEP_BEFORE;
      entry_column <= ENTRY_START;
      entry_row <= ROW_BEFORE;
    end else if (start) begin
      raw_column <= '0;
      raw_step <= '0;
      smooth_column <= SMOOTH_START;
      smooth_step <= STEP_BEFORE;
      entry_column <= ENTRY_START;
      entry_row <= ROW_BEFORE;
    end else if (advance) begin
      raw_column <= raw_column_next;
      smooth_column <= smooth_column_next;
      entry_column <= (entry_column == LAST_COLUMN) ? 10'd0 : entry_column + 10'd1;
      if (raw_column == LAST_COLUMN) begin
        raw_step <= raw_step + 11'd1;
      end
      if (smooth_column == LAST_COLUMN) begin
        smooth_step <= smooth_step + 11'd1;
      end
      if (entry_column == LAST_COLUMN) begin
        entry_row <= entry_row + 11'd1;
      end
    end
  end

  // Clock gates
  clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  clock_gate u_gate_raw_word (
    .clk         (clk),
    .enable      (advance & (raw_column[1:0] == 2'd3)),
    .test_enable (test_enable),
    .gated_clk   (raw_word_clk)
  );

  clock_gate u_gate_smooth_word (
    .clk         (clk),
    .enable      (advance & (smooth_column[1:0] == 2'd3)),
    .test_enable (test_enable),
    .gated_clk   (smooth_word_clk)
  );

  clock_gate u_gate_raw_capture (
    .clk         (clk),
    .enable      (raw_read_done | lb_bist_en),
    .test_enable (test_enable),
    .gated_clk   (raw_capture_clk)
  );

  clock_gate u_gate_smooth_capture (
    .clk         (clk),
    .enable      (smooth_read_done | lb_bist_en),
    .test_enable (test_enable),
    .gated_clk   (smooth_capture_clk)
  );

  // Raw line buffer requests
  // A word is read in the first cycle of column 4w for columns 4w+4 to 4w+7
  // and written in the first cycle of column 4w+6 with the line's word w.
  // Both are decided on the advance out of the column before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_read <= 1'b0;
      raw_read_done <= 1'b0;
      raw_write <= '0;
      raw_addr <= '0;
    end else begin
      raw_read <= 1'b0;
      raw_write <= '0;
      raw_read_done <= raw_read;
      if (advance & (raw_column == LAST_PIXEL)) begin
        raw_read <= 1'b1;
        raw_addr <= '0;
      end else if (advance & (raw_column[1:0] == 2'd3) & ((raw_column < 10'(LINE_WIDTH - 5)) | (raw_column == LAST_COLUMN))) begin
        raw_read <= 1'b1;
        raw_addr <= (raw_column == LAST_COLUMN) ? 8'd1 : raw_column[9:2] + 8'd2;
      end else if (advance & (raw_column[1:0] == 2'd1) & (raw_column > 10'd4)) begin
        raw_write[raw_step[1:0]] <= 1'b1;
        raw_addr <= raw_column[9:2] - 8'd1;
      end
    end
  end

  // Raw line buffers
  for (genvar b = 0; b < 4; b++) begin : g_raw
    sram_256x32 u_lb (
      .clk       (clk),
      .men       (raw_read | raw_write[b]),
      .wen       (raw_write[b]),
      .ren       (raw_read),
      .addr      (raw_addr),
      .din       (raw_din),
      .bm        ('1),
      .dout      (raw_dout[b]),
      .bist_en   (lb_bist_en),
      .bist_men  (lb_bist_men),
      .bist_wen  (lb_bist_wen),
      .bist_ren  (lb_bist_ren),
      .bist_addr (lb_bist_addr),
      .bist_din  (lb_bist_din),
      .bist_bm   (lb_bist_bm)
    );
  end

  // Read data registered beside each macro
  always_ff @(posedge raw_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        raw_capture[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        raw_capture[b] <= raw_dout[b];
      end
    end
  end

  always_ff @(posedge raw_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        raw_word[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        raw_word[b] <= raw_capture[b];
      end
    end
  end

  // Rows of the Gaussian window
  // Line n-k is in buffer (n-k) mod 4. Rows above line 0 repeat line 0, and
  // after the last line the buffer of line n-1 supplies the repeated line.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      raw_byte[b] = raw_word[b][8 * raw_column[1:0] +: 8];
    end
    for (int k = 1; k <= 4; k++) begin
      tap[k] = raw_byte[2'(raw_step[1:0] - 2'(k))];
    end
    live = input_step ? pix_data : tap[1];
    row[1] = (raw_step >= 11'd1) ? tap[1] : live;
    row[2] = (raw_step >= 11'd2) ? tap[2] : row[1];
    row[3] = (raw_step >= 11'd3) ? tap[3] : row[2];
    row[4] = (raw_step >= 11'd4) ? tap[4] : row[3];
  end

  // Line written back four pixels a word. A pixel goes to its byte by a
  // compare with each fixed byte place, not to a place computed from the column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_collect <= '0;
      raw_din <= '0;
    end else if (advance) begin
      if (raw_column[1:0] == 2'd3) begin
        raw_din <= {live, raw_collect};
      end else begin
        for (int k = 0; k < 3; k++) begin
          if (raw_column[1:0] == 2'(k)) begin
            raw_collect[8 * k +: 8] <= live;
          end
        end
      end
    end
  end

  gauss5 u_gauss (
    .clk    (pipe_clk),
    .rst_n  (rst_n),
    .row0   (live),
    .row1   (row[1]),
    .row2   (row[2]),
    .row3   (row[3]),
    .row4   (row[4]),
    .first  (raw_column == 10'd0),
    .last   (raw_column == LAST_PIXEL),
    .smooth (smooth)
  );

  // Smoothed line buffer requests, same schedule on the smoothed columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_read <= 1'b0;
      smooth_read_done <= 1'b0;
      smooth_write <= '0;
      smooth_addr <= '0;
    end else begin
      smooth_read <= 1'b0;
      smooth_write <= '0;
      smooth_read_done <= smooth_read;
      if (advance & (smooth_column == LAST_PIXEL)) begin
        smooth_read <= 1'b1;
        smooth_addr <= '0;
      end else if (advance & (smooth_column[1:0] == 2'd3) & ((smooth_column < 10'(LINE_WIDTH - 5)) | (smooth_column == LAST_COLUMN))) begin
        smooth_read <= 1'b1;
        smooth_addr <= (smooth_column == LAST_COLUMN) ? 8'd1 : smooth_column[9:2] + 8'd2;
      end else if (advance & (smooth_column[1:0] == 2'd1) & (smooth_column > 10'd4)) begin
        smooth_write[smooth_step[0]] <= 1'b1;
        smooth_addr <= smooth_column[9:2] - 8'd1;
      end
    end
  end

  // Smoothed line buffers
  for (genvar b = 0; b < 2; b++) begin : g_smooth
    sram_256x32 u_lb (
      .clk       (clk),
      .men       (smooth_read | smooth_write[b]),
      .wen       (smooth_write[b]),
      .ren       (smooth_read),
      .addr      (smooth_addr),
      .din       (smooth_din),
      .bm        ('1),
      .dout      (smooth_dout[b]),
      .bist_en   (lb_bist_en),
      .bist_men  (lb_bist_men),
      .bist_wen  (lb_bist_wen),
      .bist_ren  (lb_bist_ren),
      .bist_addr (lb_bist_addr),
      .bist_din  (lb_bist_din),
      .bist_bm   (lb_bist_bm)
    );
  end

  always_ff @(posedge smooth_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_capture[0] <= '0;
      smooth_capture[1] <= '0;
    end else begin
      smooth_capture[0] <= smooth_dout[0];
      smooth_capture[1] <= smooth_dout[1];
    end
  end

  always_ff @(posedge smooth_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_word[0] <= '0;
      smooth_word[1] <= '0;
    end else begin
      smooth_word[0] <= smooth_capture[0];
      smooth_word[1] <= smooth_capture[1];
    end
  end

  // Rows of the Sobel window
  // Smoothed line n-4 is in buffer n mod 2 and line n-3 in the other. The
  // first graded line repeats its centre above, the last one below.
  assign top_clamp = smooth_step == 11'd3;
  assign bottom_clamp = smooth_step == height + 11'd2;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      smooth_byte[b] = smooth_word[b][8 * smooth_column[1:0] +: 8];
    end
    centre = smooth_byte[!smooth_step[0]];
    above = top_clamp ? centre : smooth_byte[smooth_step[0]];
    below = bottom_clamp ? centre : smooth;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_collect <= '0;
      smooth_din <= '0;
    end else if (advance) begin
      if (smooth_column[1:0] == 2'd3) begin
        smooth_din <= {smooth, smooth_collect};
      end else begin
        for (int k = 0; k < 3; k++) begin
          if (smooth_column[1:0] == 2'(k)) begin
            smooth_collect[8 * k +: 8] <= smooth;
          end
        end
      end
    end
  end

  sobel3 u_sobel (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .top            (above),
    .mid            (centre),
    .bottom         (below),
    .first          (smooth_column == 10'd0),
    .last           (smooth_column == LAST_PIXEL),
    .grad_threshold (grad_threshold),
    .mag            (mag),
    .dir            (dir)
  );

  // Entry queue of two, so that advance never waits on entry_ready
  assign fresh = {frame_done, entry_row[9:0], entry_column, dir, mag};
  assign entry_valid = entry_count != 2'd0;
  assign {entry_frame_last, entry_y, entry_x, entry_data[8:0]} = head;
  assign entry_data[9] = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      head <= '0;
      tail <= '0;
    end else if (frame_cut & pixels_due) begin
      entry_count <= '0;
    end else begin
      entry_count <= entry_count + 2'(entry_push) - 2'(entry_pop);
      if (entry_pop & (entry_count == 2'd2)) begin
        head <= tail;
      end else if (entry_push & (entry_pop | (entry_count == 2'd0))) begin
        head <= fresh;
      end
      if (entry_push & !entry_pop & (entry_count == 2'd1)) begin
        tail <= fresh;
      end
    end
  end

  assign lb_bist_dout = {smooth_capture[1], smooth_capture[0], raw_capture[3], raw_capture[2], raw_capture[1], raw_capture[0]};

endmodule
