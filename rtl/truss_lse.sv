// Truss-LSE line-segment extraction engine, top level
module truss_lse
  import truss_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_pix,
  input  logic         rst_pix_n,

  input  logic [7:0]   s_pix_tdata,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,
  input  logic         s_pix_tlast,
  input  logic         s_pix_tuser,

  output logic [63:0]  m_seg_tdata,
  output logic         m_seg_tvalid,
  input  logic         m_seg_tready,
  output logic         m_seg_tlast,

  input  logic [143:0] feed_in,
  output logic [143:0] feed_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic rst_core_sync_n;
  logic rst_pix_sync_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync_n)
  );

  reset_sync u_rst_pix (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_n),
    .test_mode (test_mode),
    .rst_n_out (rst_pix_sync_n)
  );

  // Through bus
  feed_pipe u_feed (
    .clk      (clk_core),
    .feed_in  (feed_in),
    .feed_out (feed_out)
  );

  // Pixel FIFO
  logic       rd_valid;
  logic [9:0] rd_data;
  logic       rd_ready;
  logic       pix_reset_seen;

  pix_fifo u_pix_fifo (
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_sync_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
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

  // Stream control
  logic       pix_valid;
  logic [7:0] pix_data;
  logic       pix_first;
  logic       pix_ready;
  logic [7:0] cfg_grad_threshold;
  logic [7:0] cfg_anchor_threshold;
  logic [3:0] cfg_scan_interval;
  logic [7:0] cfg_fit_error;
  logic [9:0] cfg_min_length;
  logic [9:0] cfg_frame_height;
  logic       frame_cut;

  frame_control u_frame (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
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

  // Front end
  logic         entry_valid;
  logic         entry_ready;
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

  logic         lb_bist_en;
  logic         lb_bist_men;
  logic         lb_bist_wen;
  logic         lb_bist_ren;
  logic [7:0]   lb_bist_addr;
  logic [31:0]  lb_bist_din;
  logic [31:0]  lb_bist_bm;
  logic [191:0] lb_bist_dout;

  front_end u_front (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
    .test_enable            (scan_en),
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
    .lb_bist_en             (lb_bist_en),
    .lb_bist_men            (lb_bist_men),
    .lb_bist_wen            (lb_bist_wen),
    .lb_bist_ren            (lb_bist_ren),
    .lb_bist_addr           (lb_bist_addr),
    .lb_bist_din            (lb_bist_din),
    .lb_bist_bm             (lb_bist_bm),
    .lb_bist_dout           (lb_bist_dout)
  );

  // Band buffer and its writer
  logic [15:0]  bank_en;
  logic [15:0]  bank_mark;
  logic [143:0] bank_addr;
  logic [31:0]  bank_slot;
  logic [511:0] bank_rdata;
  logic [3:0]   slot_bank;
  logic         store_enable;
  logic         store_any;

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
  logic         half_take;
  logic         half_release;

  logic         bank_bist_en;
  logic         bank_bist_men;
  logic         bank_bist_wen;
  logic         bank_bist_ren;
  logic [8:0]   bank_bist_addr;
  logic [31:0]  bank_bist_din;
  logic [31:0]  bank_bist_bm;
  logic [511:0] bank_bist_dout;

  band_buffer u_band (
    .clk                    (clk_core),
    .rst_n                  (rst_core_sync_n),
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
    .bank_en                (bank_en),
    .bank_mark              (bank_mark),
    .bank_addr              (bank_addr),
    .bank_slot              (bank_slot),
    .bank_rdata             (bank_rdata),
    .slot_bank              (slot_bank),
    .store_enable           (store_enable),
    .store_any              (store_any),
    .half_ready             (half_ready),
    .half_index             (half_index),
    .half_rows              (half_rows),
    .half_base_row          (half_base_row),
    .half_last              (half_last),
    .half_cut               (half_cut),
    .half_anchor_threshold  (half_anchor_threshold),
    .half_scan_interval     (half_scan_interval),
    .half_fit_error         (half_fit_error),
    .half_min_length        (half_min_length),
    .half_take              (half_take),
    .half_release           (half_release),
    .bank_bist_en           (bank_bist_en),
    .bank_bist_men          (bank_bist_men),
    .bank_bist_wen          (bank_bist_wen),
    .bank_bist_ren          (bank_bist_ren),
    .bank_bist_addr         (bank_bist_addr),
    .bank_bist_din          (bank_bist_din),
    .bank_bist_bm           (bank_bist_bm),
    .bank_bist_dout         (bank_bist_dout)
  );

  // Walk engine with lanes, fitters and anchor queue
  logic [LANES-1:0]    seg_valid;
  logic [LANES-1:0]    seg_ready;
  logic [64*LANES-1:0] seg_word;
  logic [LANES-1:0]    fitter_busy;
  logic [LANES-1:0]    fitter_full_soon;
  logic                walking;
  logic                half_done;
  logic [19:0]         half_done_pixels;
  logic [27:0]         half_done_cycles;
  logic                half_done_last;
  logic                half_done_cut;
  logic                freeze;
  logic                output_idle;

  logic        af_bist_en;
  logic        af_a_bist_men;
  logic        af_a_bist_wen;
  logic        af_a_bist_ren;
  logic [8:0]  af_a_bist_addr;
  logic [15:0] af_a_bist_din;
  logic [15:0] af_a_bist_bm;
  logic [15:0] af_a_bist_dout;
  logic        af_b_bist_men;
  logic        af_b_bist_wen;
  logic        af_b_bist_ren;
  logic [8:0]  af_b_bist_addr;
  logic [15:0] af_b_bist_din;
  logic [15:0] af_b_bist_bm;
  logic [15:0] af_b_bist_dout;

  walk_engine u_walk (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .test_enable           (scan_en),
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
    .af_bist_en            (af_bist_en),
    .af_a_bist_men         (af_a_bist_men),
    .af_a_bist_wen         (af_a_bist_wen),
    .af_a_bist_ren         (af_a_bist_ren),
    .af_a_bist_addr        (af_a_bist_addr),
    .af_a_bist_din         (af_a_bist_din),
    .af_a_bist_bm          (af_a_bist_bm),
    .af_a_bist_dout        (af_a_bist_dout),
    .af_b_bist_men         (af_b_bist_men),
    .af_b_bist_wen         (af_b_bist_wen),
    .af_b_bist_ren         (af_b_bist_ren),
    .af_b_bist_addr        (af_b_bist_addr),
    .af_b_bist_din         (af_b_bist_din),
    .af_b_bist_bm          (af_b_bist_bm),
    .af_b_bist_dout        (af_b_bist_dout)
  );

  // Segment output
  segment_output u_out (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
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

  // Memory BIST
  mbist_controller u_mbist (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_enable    (scan_en),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .lb_bist_en     (lb_bist_en),
    .lb_bist_men    (lb_bist_men),
    .lb_bist_wen    (lb_bist_wen),
    .lb_bist_ren    (lb_bist_ren),
    .lb_bist_addr   (lb_bist_addr),
    .lb_bist_din    (lb_bist_din),
    .lb_bist_bm     (lb_bist_bm),
    .lb_bist_dout   (lb_bist_dout),
    .bank_bist_en   (bank_bist_en),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_din  (bank_bist_din),
    .bank_bist_bm   (bank_bist_bm),
    .bank_bist_dout (bank_bist_dout),
    .af_bist_en     (af_bist_en),
    .af_a_bist_men  (af_a_bist_men),
    .af_a_bist_wen  (af_a_bist_wen),
    .af_a_bist_ren  (af_a_bist_ren),
    .af_a_bist_addr (af_a_bist_addr),
    .af_a_bist_din  (af_a_bist_din),
    .af_a_bist_bm   (af_a_bist_bm),
    .af_a_bist_dout (af_a_bist_dout),
    .af_b_bist_men  (af_b_bist_men),
    .af_b_bist_wen  (af_b_bist_wen),
    .af_b_bist_ren  (af_b_bist_ren),
    .af_b_bist_addr (af_b_bist_addr),
    .af_b_bist_din  (af_b_bist_din),
    .af_b_bist_bm   (af_b_bist_bm),
    .af_b_bist_dout (af_b_bist_dout)
  );

endmodule
