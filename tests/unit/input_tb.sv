// Pixel FIFO and stream control testbench: frames, stray beats and resets
`timescale 1ns/1ps
module input_tb;

  localparam int FRAMES = 256;
  localparam int LINE = 640;

  logic clk_pix = 1'b0;
  logic clk_core = 1'b0;
  logic rst_pix_pin = 1'b0;
  logic rst_core_pin = 1'b0;
  logic mbist_en = 1'b0;
  logic rst_pix_n;
  logic rst_core_n;

  logic [7:0] s_pix_tdata = '0;
  logic       s_pix_tvalid = 1'b0;
  logic       s_pix_tready;
  logic       s_pix_tlast = 1'b0;
  logic       s_pix_tuser = 1'b0;

  logic       rd_valid;
  logic [9:0] rd_data;
  logic       rd_ready;
  logic       pix_reset_seen;
  logic       pix_valid;
  logic [7:0] pix_data;
  logic       pix_first;
  logic       pix_ready = 1'b0;
  logic [7:0] cfg_grad_threshold;
  logic [7:0] cfg_anchor_threshold;
  logic [3:0] cfg_scan_interval;
  logic [7:0] cfg_fit_error;
  logic [9:0] cfg_min_length;
  logic [9:0] cfg_frame_height;
  logic       frame_cut;

  reset_sync u_rst_pix (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_pix_n)
  );

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_core_n)
  );

  pix_fifo u_fifo (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .mbist_en       (mbist_en),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tuser    (s_pix_tuser),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_ready       (rd_ready),
    .pix_reset_seen (pix_reset_seen)
  );

  frame_control u_frame (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .rd_ready             (rd_ready),
    .pix_reset_seen       (pix_reset_seen),
    .pix_valid            (pix_valid),
    .pix_data             (pix_data),
    .pix_first            (pix_first),
    .pix_ready            (pix_ready),
    .cfg_grad_threshold   (cfg_grad_threshold),
    .cfg_anchor_threshold (cfg_anchor_threshold),
    .cfg_scan_interval    (cfg_scan_interval),
    .cfg_fit_error        (cfg_fit_error),
    .cfg_min_length       (cfg_min_length),
    .cfg_frame_height     (cfg_frame_height),
    .frame_cut            (frame_cut)
  );

  always #5.0 clk_pix = !clk_pix;

  initial begin
    #1.3;
    forever #3.846 clk_core = !clk_core;
  end

  int errors = 0;
  int seed = 1;
  int gap_percent = 20;
  int stall_percent = 20;
  int rounds = 12;

  task automatic fail(string text);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
    errors++;
  endtask

  // Frame contents: the id is in the gradient threshold and seeds the pixels
  function automatic logic [7:0] pixel_of(int id, int index);
    return 8'((id * 97 + index * 31 + (index / LINE) * 7) ^ (index >> 3));
  endfunction

  function automatic int height_of(int id);
    return 1 + (id % 3);
  endfunction

  // Frames whose packet started after the last reset release must arrive whole
  bit must_arrive [FRAMES];
  bit fully_sent [FRAMES];
  bit arrived [FRAMES];
  int next_id = 0;

  // Source
  bit abort = 0;
  int beats_accepted = 0;

  task automatic send_beat(logic [7:0] data, logic user, logic last, output bit taken);
    bit ready;
    taken = 0;
    while (($urandom % 100) < gap_percent) begin
      s_pix_tvalid = 1'b0;
      @(negedge clk_pix);
      if (abort) begin
        return;
      end
    end
    s_pix_tvalid = 1'b1;
    s_pix_tdata = data;
    s_pix_tuser = user;
    s_pix_tlast = last;
    forever begin
      ready = s_pix_tready;
      @(negedge clk_pix);
      if (ready) begin
        taken = 1;
        beats_accepted++;
        break;
      end
      if (abort) begin
        break;
      end
    end
    s_pix_tvalid = 1'b0;
  endtask

  task automatic send_packet(int id, int length, bit last_on_eighth, output bit ok);
    bit taken;
    int height;
    height = height_of(id);
    ok = 1;
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      case (i)
        0: value = 8'(id);
        1: value = 8'(id + 1);
        2: value = 8'(id % 16);
        3: value = 8'(id + 3);
        4: value = 8'(id + 4);
        5: value = 8'(id % 4);
        6: value = 8'(height);
        default: value = 8'(height >> 8);
      endcase
      send_beat(value, 1'b1, last_on_eighth ? (i == length - 1) : 1'b0, taken);
      if (!taken) begin
        ok = 0;
        return;
      end
    end
  endtask

  task automatic send_frame(int id, bit must);
    bit ok;
    bit taken;
    int count;
    must_arrive[id] = must;
    send_packet(id, 8, 1, ok);
    if (!ok) begin
      return;
    end
    count = height_of(id) * LINE;
    for (int i = 0; i < count; i++) begin
      send_beat(pixel_of(id, i), 1'b0, (i % LINE) == LINE - 1, taken);
      if (!taken) begin
        return;
      end
    end
    fully_sent[id] = 1;
  endtask

  // Stray beats and broken packets between frames, all to be dropped
  task automatic send_strays();
    bit ok;
    bit taken;
    send_beat(8'h11, 1'b0, 1'b0, taken);
    send_packet(200, 7, 1, ok);
    send_packet(201, 9, 1, ok);
    send_beat(8'h22, 1'b0, 1'b1, taken);
    send_packet(202, 5, 0, ok);
    send_beat(8'h33, 1'b0, 1'b0, taken);

    // Its first eight beats form a good packet, but tlast comes on the twelfth
    send_packet(203, 12, 1, ok);
    send_beat(8'h44, 1'b0, 1'b0, taken);
  endtask

  // Sink and checker on the core side
  int current = -1;
  int received = 0;
  int cuts = 0;
  int frames_checked = 0;
  bit ready_now;

  always @(negedge clk_core) begin
    pix_ready = ($urandom % 100) >= stall_percent;
    ready_now = pix_ready;
    if (rst_core_n & frame_cut) begin
      cuts++;
      if (current >= 0) begin
        current = -1;
      end
    end
    if (rst_core_n & pix_valid & pix_ready) begin
      if (pix_first) begin
        if (current >= 0) begin
          fail($sformatf("frame %0d: new frame after %0d pixels", current, received));
        end
        current = int'(cfg_grad_threshold);
        received = 0;
        if (current >= FRAMES || arrived[current]) begin
          fail($sformatf("unknown or repeated frame %0d", current));
          current = -1;
        end else if (cfg_frame_height != 10'(height_of(current)) || cfg_anchor_threshold != 8'(current + 1)
                     || cfg_scan_interval != ((current % 16) == 0 ? 4'd1 : 4'(current % 16))
                     || cfg_fit_error != 8'(current + 3) || cfg_min_length != 10'(current + 4 + ((current % 4) << 8))) begin
          fail($sformatf("frame %0d: configuration fields differ", current));
        end
      end
      if (current >= 0) begin
        if (pix_data != pixel_of(current, received)) begin
          fail($sformatf("frame %0d pixel %0d: %h, expected %h", current, received, pix_data, pixel_of(current, received)));
        end
        received++;
        if (received == height_of(current) * LINE) begin
          arrived[current] = 1;
          frames_checked++;
          current = -1;
        end
      end else if (!pix_first) begin
        fail("pixel outside a frame");
      end
    end
  end

  always @(negedge rst_core_n) begin
    current = -1;
  end

  always @(posedge clk_pix) begin
    if (mbist_en & s_pix_tready) begin
      fail("s_pix_tready high in BIST mode");
    end
  end

  // Ready timing around resets
  int pix_edges = 0;
  always @(posedge clk_pix) begin
    pix_edges++;
  end

  int worst_fall = 0;
  int worst_rise = 0;

  task automatic check_fall_within(int edges);
    int start;
    start = pix_edges;
    while (s_pix_tready && pix_edges - start < edges) begin
      @(posedge clk_pix);
      #0.1;
    end
    worst_fall = (pix_edges - start > worst_fall) ? pix_edges - start : worst_fall;
    if (s_pix_tready) begin
      fail($sformatf("s_pix_tready still high %0d clk_pix edges after the core reset", edges));
    end
  endtask

  task automatic check_rise_within(int edges);
    int start;
    start = pix_edges;
    while (!s_pix_tready && pix_edges - start < edges) begin
      @(posedge clk_pix);
      #0.1;
    end
    worst_rise = (pix_edges - start > worst_rise) ? pix_edges - start : worst_rise;
    if (!s_pix_tready) begin
      fail($sformatf("s_pix_tready still low %0d clk_pix edges after the release", edges));
    end
    @(negedge clk_pix);
  endtask

  // kind: 0 core, 1 pix, 2 both; length in clk_pix cycles
  task automatic reset_pulse(int kind, int length);
    abort = 1;
    for (int i = 0; i < FRAMES; i++) begin
      must_arrive[i] = must_arrive[i] & arrived[i];
    end
    if (kind == 0) begin
      @(posedge clk_core);
      #1.1;
      rst_core_pin = 1'b0;
      check_fall_within(4);
    end else begin
      @(posedge clk_pix);
      #2.7;
      rst_pix_pin = 1'b0;
      if (kind == 2) begin
        #0.9;
        rst_core_pin = 1'b0;
      end
      #0.1;
      if (s_pix_tready) begin
        fail("s_pix_tready high after the pixel reset");
      end
    end
    repeat (length) @(posedge clk_pix);
    #3.3;
    s_pix_tvalid = 1'b0;
    abort = 0;
    rst_core_pin = 1'b1;
    rst_pix_pin = 1'b1;
    check_rise_within(8);
  endtask

  // Scenarios
  initial begin
    int kind;
    int delay;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    if ($test$plusargs("mbist")) begin
      mbist_en = 1'b1;
    end
    repeat (20) @(posedge clk_pix);
    rst_pix_pin = 1'b1;
    rst_core_pin = 1'b1;

    if (mbist_en) begin
      repeat (200) @(posedge clk_pix);
      if (s_pix_tready !== 1'b0) begin
        fail("s_pix_tready rose in BIST mode");
      end
    end else begin
      check_rise_within(8);
      send_frame(next_id++, 1);
      send_strays();
      send_frame(next_id++, 1);

      // Each reset in mid-frame, in the packet and just after a frame
      for (int round = 0; round < rounds; round++) begin
        kind = round % 3;
        delay = (round < 6) ? int'($urandom % 1500) : (round - 6) % 24;
        fork
          send_frame(next_id++, 0);
          begin
            repeat (delay) @(posedge clk_pix);
            reset_pulse(kind, 16 + ((round > 8) ? int'($urandom % 20) : 0));
          end
        join
        if (!fully_sent[next_id - 1]) begin
          abort = 0;
        end
        send_frame(next_id++, 1);
        send_strays();
        send_frame(next_id++, 1);
      end
    end

    repeat (3000) @(posedge clk_pix);
    for (int i = 0; i < next_id; i++) begin
      if (must_arrive[i] && !arrived[i]) begin
        fail($sformatf("frame %0d was sent after the last reset and never arrived", i));
      end
    end
    for (int i = 0; i < next_id; i++) begin
      if ($test$plusargs("verbose")) begin
        $display("frame %0d must %0d sent %0d arrived %0d", i, must_arrive[i], fully_sent[i], arrived[i]);
      end
    end
    $display("frames checked %0d, cuts %0d, beats accepted %0d", frames_checked, cuts, beats_accepted);
    $display("s_pix_tready fell within %0d and rose within %0d clk_pix edges", worst_fall, worst_rise);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("input side checks failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
