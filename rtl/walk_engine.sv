// Walk engine: walk control, bank crossbar, anchor scanner and queue, lanes and fitters
module walk_engine
  import truss_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  output logic [15:0]         bank_en,
  output logic [15:0]         bank_mark,
  output logic [143:0]        bank_addr,
  output logic [31:0]         bank_slot,
  input  logic [511:0]        bank_rdata,
  output logic [3:0]          slot_bank,
  output logic                store_enable,
  output logic                store_any,

  input  logic                half_ready,
  input  logic                half_index,
  input  logic [4:0]          half_rows,
  input  logic [9:0]          half_base_row,
  input  logic                half_last,
  input  logic                half_cut,
  input  logic [7:0]          half_anchor_threshold,
  input  logic [3:0]          half_scan_interval,
  input  logic [7:0]          half_fit_error,
  input  logic [9:0]          half_min_length,
  output logic                half_take,
  output logic                half_release,

  output logic [LANES-1:0]    seg_valid,
  input  logic [LANES-1:0]    seg_ready,
  output logic [64*LANES-1:0] seg_word,
  output logic [LANES-1:0]    fitter_busy,
  output logic [LANES-1:0]    fitter_full_soon,
  output logic                walking,
  output logic                half_done,
  output logic [19:0]         half_done_pixels,
  output logic [27:0]         half_done_cycles,
  output logic                half_done_last,
  output logic                half_done_cut,
  input  logic                freeze,
  input  logic                output_idle,

  input  logic                af_bist_en,
  input  logic                af_a_bist_men,
  input  logic                af_a_bist_wen,
  input  logic                af_a_bist_ren,
  input  logic [8:0]          af_a_bist_addr,
  input  logic [15:0]         af_a_bist_din,
  input  logic [15:0]         af_a_bist_bm,
  output logic [15:0]         af_a_bist_dout,
  input  logic                af_b_bist_men,
  input  logic                af_b_bist_wen,
  input  logic                af_b_bist_ren,
  input  logic [8:0]          af_b_bist_addr,
  input  logic [15:0]         af_b_bist_din,
  input  logic [15:0]         af_b_bist_bm,
  output logic [15:0]         af_b_bist_dout
);

  localparam int CLIENTS = LANES + 1;
  localparam int SCANNER = LANES;

  // Walk control
  logic             advance;
  logic             advanced;
  logic             start;
  logic [LANES-1:0] rotation;
  logic [15:0]      reserved;
  logic             cfg_half;
  logic [4:0]       cfg_rows;
  logic [9:0]       cfg_base_row;
  logic [7:0]       cfg_anchor_threshold;
  logic [3:0]       cfg_scan_interval;
  logic [7:0]       cfg_fit_error;
  logic [9:0]       cfg_min_length;
  logic             scanner_idle;
  logic [9:0]       queue_count;
  logic [LANES-1:0] lane_idle;
  logic [3:0]       walked;

  walk_control u_walk_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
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
    .freeze                (freeze),
    .output_idle           (output_idle),
    .walking               (walking),
    .half_done             (half_done),
    .half_done_pixels      (half_done_pixels),
    .half_done_cycles      (half_done_cycles),
    .half_done_last        (half_done_last),
    .half_done_cut         (half_done_cut),
    .slot_bank             (slot_bank),
    .store_enable          (store_enable),
    .store_any             (store_any),
    .advance               (advance),
    .advanced              (advanced),
    .start                 (start),
    .rotation              (rotation),
    .reserved              (reserved),
    .cfg_half              (cfg_half),
    .cfg_rows              (cfg_rows),
    .cfg_base_row          (cfg_base_row),
    .cfg_anchor_threshold  (cfg_anchor_threshold),
    .cfg_scan_interval     (cfg_scan_interval),
    .cfg_fit_error         (cfg_fit_error),
    .cfg_min_length        (cfg_min_length),
    .scanner_idle          (scanner_idle),
    .queue_empty           (queue_count == 10'd0),
    .lanes_idle            (&lane_idle),
    .walked                (walked)
  );

  // Crossbar clients: the lanes, then the scanner
  logic [CLIENTS-1:0]                req_valid;
  logic [CLIENTS-1:0][15:0]          req_mask;
  logic [CLIENTS-1:0]                req_mark;
  logic [CLIENTS-1:0][4:0][3:0]      req_bank;
  logic [CLIENTS-1:0][4:0][8:0]      req_word;
  logic [CLIENTS-1:0][4:0][1:0]      req_slot;
  logic [CLIENTS-1:0]                grant;
  logic [CLIENTS-1:0][4:0][3:0]      ret_bank;
  logic [CLIENTS-1:0][4:0][9:0]      ret_entry;

  bank_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .rotation      (rotation),
    .scanner_first (queue_count < 10'(LANES)),
    .reserved      (reserved),
    .req_valid     (req_valid),
    .req_mask      (req_mask),
    .req_mark      (req_mark),
    .req_bank      (req_bank),
    .req_word      (req_word),
    .req_slot      (req_slot),
    .grant         (grant),
    .bank_en       (bank_en),
    .bank_mark     (bank_mark),
    .bank_addr     (bank_addr),
    .bank_slot     (bank_slot),
    .bank_rdata    (bank_rdata),
    .ret_bank      (ret_bank),
    .ret_entry     (ret_entry)
  );

  // Anchor scanner
  logic       push;
  logic [9:0] push_x;
  logic [3:0] push_r;
  logic       push_dir;
  logic       take;

  anchor_scanner u_scanner (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .advanced  (advanced),
    .start     (start),
    .half      (cfg_half),
    .rows      (cfg_rows),
    .interval  (cfg_scan_interval),
    .threshold (cfg_anchor_threshold),
    .req_valid (req_valid[SCANNER]),
    .req_mask  (req_mask[SCANNER]),
    .req_bank  (req_bank[SCANNER]),
    .req_word  (req_word[SCANNER]),
    .req_slot  (req_slot[SCANNER]),
    .grant     (grant[SCANNER]),
    .ret_bank  (ret_bank[SCANNER]),
    .ret_entry (ret_entry[SCANNER]),
    .take      (take),
    .push      (push),
    .push_x    (push_x),
    .push_r    (push_r),
    .push_dir  (push_dir),
    .idle      (scanner_idle)
  );

  assign req_mark[SCANNER] = 1'b0;

  // Anchor queue
  logic            head_valid;
  logic            head_dir;
  logic [3:0][9:0] head_x;
  logic [3:0][3:0] head_r;
  logic [3:0][8:0] head_word;
  logic [3:0][1:0] head_slot;
  logic [3:0][3:0] head_bank;
  logic [3:0]      head_in_half;
  logic [15:0]     head_mask;

  anchor_fifo u_anchor_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .test_enable (test_enable),
    .half        (cfg_half),
    .rows        (cfg_rows),
    .push        (push),
    .push_x      (push_x),
    .push_r      (push_r),
    .push_dir    (push_dir),
    .take        (take),
    .head_valid  (head_valid),
    .head_dir    (head_dir),
    .head_x      (head_x),
    .head_r      (head_r),
    .head_word   (head_word),
    .head_slot   (head_slot),
    .head_bank   (head_bank),
    .head_in_half (head_in_half),
    .head_mask   (head_mask),
    .count       (queue_count),
    .bist_en     (af_bist_en),
    .a_bist_men  (af_a_bist_men),
    .a_bist_wen  (af_a_bist_wen),
    .a_bist_ren  (af_a_bist_ren),
    .a_bist_addr (af_a_bist_addr),
    .a_bist_din  (af_a_bist_din),
    .a_bist_bm   (af_a_bist_bm),
    .a_bist_dout (af_a_bist_dout),
    .b_bist_men  (af_b_bist_men),
    .b_bist_wen  (af_b_bist_wen),
    .b_bist_ren  (af_b_bist_ren),
    .b_bist_addr (af_b_bist_addr),
    .b_bist_din  (af_b_bist_din),
    .b_bist_bm   (af_b_bist_bm),
    .b_bist_dout (af_b_bist_dout)
  );

  // The lowest-numbered idle lane takes the head
  logic [LANES-1:0] lane_take;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lane_take[i] = head_valid && lane_idle[i] && !found;
      found |= lane_idle[i];
    end
  end

  assign take = head_valid && |lane_idle;

  // Pick lists of every lane
  logic [2*LANES-1:0]      list_valid;
  logic [2*LANES-1:0][9:0] list_x;
  logic [2*LANES-1:0][3:0] list_r;

  // Lanes and their fitters
  logic [LANES-1:0]       taken_start;
  logic [LANES-1:0]       taken_pixel;
  logic [LANES-1:0][13:0] claim_anchor;
  logic [LANES-1:0][13:0] claim_pixel;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic       ev_valid;
    logic       ev_start;
    logic       ev_take;
    logic       ev_turn;
    logic       ev_end;
    logic [9:0] ev_anchor_x;
    logic [3:0] ev_anchor_r;
    logic       ev_dir;
    logic [9:0] ev_x;
    logic [3:0] ev_r;

    walk_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .advance           (advance),
      .advanced          (advanced),
      .rows              (cfg_rows),
      .take              (lane_take[i]),
      .take_dir          (head_dir),
      .take_x            (head_x),
      .take_r            (head_r),
      .take_word         (head_word),
      .take_slot         (head_slot),
      .take_bank         (head_bank),
      .take_in_half       (head_in_half),
      .take_mask         (head_mask),
      .idle              (lane_idle[i]),
      .req_valid         (req_valid[i]),
      .req_mask          (req_mask[i]),
      .req_mark          (req_mark[i]),
      .req_bank          (req_bank[i][3:0]),
      .req_word          (req_word[i][3:0]),
      .req_slot          (req_slot[i][3:0]),
      .grant             (grant[i]),
      .ret_entry         (ret_entry[i][3:0]),
      .list_anchor_valid (list_valid[2*i]),
      .list_anchor_x     (list_x[2*i]),
      .list_anchor_r     (list_r[2*i]),
      .list_centre_valid (list_valid[2*i+1]),
      .list_centre_x     (list_x[2*i+1]),
      .list_centre_r     (list_r[2*i+1]),
      .list_valid        (list_valid),
      .list_x            (list_x),
      .list_r            (list_r),
      .ev_valid          (ev_valid),
      .ev_start          (ev_start),
      .ev_take           (ev_take),
      .ev_turn           (ev_turn),
      .ev_end            (ev_end),
      .ev_anchor_x       (ev_anchor_x),
      .ev_anchor_r       (ev_anchor_r),
      .ev_dir            (ev_dir),
      .ev_x              (ev_x),
      .ev_r              (ev_r)
    );

    // Lanes use four positions of a request
    assign req_bank[i][4] = 4'd0;
    assign req_word[i][4] = 9'd0;
    assign req_slot[i][4] = 2'd0;
    assign ret_bank[i] = req_bank[i];

    assign taken_start[i] = ev_valid && ev_start;
    assign taken_pixel[i] = ev_valid && ev_take;
    assign claim_anchor[i] = {ev_anchor_x, ev_anchor_r};
    assign claim_pixel[i] = {ev_x, ev_r};

    line_fitter u_fitter (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .advance         (advance),
      .ev_valid        (ev_valid),
      .ev_start        (ev_start),
      .ev_take         (ev_take),
      .ev_turn         (ev_turn),
      .ev_end          (ev_end),
      .ev_anchor_x     (ev_anchor_x),
      .ev_anchor_r     (ev_anchor_r),
      .ev_dir          (ev_dir),
      .ev_x            (ev_x),
      .ev_r            (ev_r),
      .fit_error       (cfg_fit_error),
      .min_length      (cfg_min_length),
      .base_row        (cfg_base_row),
      .seg_valid       (seg_valid[i]),
      .seg_ready       (seg_ready[i]),
      .seg_word        (seg_word[64*i +: 64]),
      .busy            (fitter_busy[i]),
      .queue_full_soon (fitter_full_soon[i])
    );
  end

  // Two lanes never claim one position in a cycle, because their steps of
  // that cycle had no bank in common
  always @(posedge clk) begin
    if (rst_n && advance) begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = i + 1; j < LANES; j++) begin
          assert (!(taken_start[i] && taken_start[j] && claim_anchor[i] == claim_anchor[j]))
            else $error("lanes %0d and %0d claim one anchor", i, j);
          assert (!(taken_start[i] && taken_pixel[j] && claim_anchor[i] == claim_pixel[j]))
            else $error("lanes %0d and %0d claim one position", i, j);
          assert (!(taken_pixel[i] && taken_start[j] && claim_pixel[i] == claim_anchor[j]))
            else $error("lanes %0d and %0d claim one position", i, j);
          assert (!(taken_pixel[i] && taken_pixel[j] && claim_pixel[i] == claim_pixel[j]))
            else $error("lanes %0d and %0d claim one pixel", i, j);
        end
      end
    end
  end

  // Pixels taken in this cycle, anchors included
  always_comb begin
    walked = 4'd0;
    for (int i = 0; i < LANES; i++) begin
      walked += 4'(taken_start[i]) + 4'(taken_pixel[i]);
    end
  end

endmodule
