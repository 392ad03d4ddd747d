// Pixel FIFO from clk_pix to clk_core, 16 beats of {tuser, tlast, tdata}.
// Both pointers live in Gray code and only ever step by one, and the FIFO is
// emptied by the read side stepping up to the write pointer while the write
// side is stopped. Pointers, storage and the synchronizers between the sides
// are reset only when both domains are, so the handshake keeps going while
// either side alone is held in reset.
module pix_fifo (
  input  logic       clk_pix,
  input  logic       rst_pix_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       mbist_en,

  input  logic [7:0] s_pix_tdata,
  input  logic       s_pix_tvalid,
  output logic       s_pix_tready,
  input  logic       s_pix_tlast,
  input  logic       s_pix_tuser,

  output logic       rd_valid,
  output logic [9:0] rd_data,
  input  logic       rd_ready,
  output logic       pix_reset_seen
);

  logic       keep_rst_n;

  logic [4:0] wr_gray;
  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_seen;
  logic [4:0] rd_bin_seen;
  logic       full_next;
  logic [9:0] slots [16];
  logic       push;
  logic       core_go_seen;
  logic       pix_stop;

  logic [4:0] rd_gray;
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] wr_gray_seen;
  logic       pix_stop_seen;
  logic       pix_stop_settled;
  logic       core_go;
  logic       not_empty;
  logic       drain;
  logic       step;

  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // Low only while both domains are in reset
  assign keep_rst_n = rst_pix_n | rst_core_n;

  // Write side
  assign wr_bin = gray_to_bin(wr_gray);

  assign rd_bin_seen = gray_to_bin(rd_gray_seen);

  assign push = s_pix_tready & s_pix_tvalid;
  assign wr_bin_next = wr_bin + {4'd0, push};
  assign full_next = (wr_bin_next[3:0] == rd_bin_seen[3:0]) & (wr_bin_next[4] != rd_bin_seen[4]);

  always_ff @(posedge clk_pix or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      wr_gray <= '0;
    end else if (push) begin
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_pix or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        slots[i] <= '0;
      end
    end else if (push) begin
      slots[wr_bin[3:0]] <= {s_pix_tuser, s_pix_tlast, s_pix_tdata};
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    sync_cell #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (clk_pix),
      .rst_n (keep_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  sync_cell #(.RESET_VALUE(1'b0)) u_go_sync (
    .clk   (clk_pix),
    .rst_n (keep_rst_n),
    .d     (core_go),
    .q     (core_go_seen)
  );

  // Write side control
  // pix_stop rises one cycle after s_pix_tready has fallen, so the last write
  // pointer step always reaches the core ahead of it.
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pix_stop <= 1'b1;
      s_pix_tready <= 1'b0;
    end else begin
      pix_stop <= !core_go_seen & (pix_stop | !s_pix_tready);
      s_pix_tready <= core_go_seen & !pix_stop & !mbist_en & !full_next;
    end
  end

  // Read side

  assign rd_bin = gray_to_bin(rd_gray);

  for (genvar i = 0; i < 5; i++) begin : g_wr_sync
    sync_cell #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (clk_core),
      .rst_n (keep_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  sync_cell #(.RESET_VALUE(1'b1)) u_stop_sync (
    .clk   (clk_core),
    .rst_n (keep_rst_n),
    .d     (pix_stop),
    .q     (pix_stop_seen)
  );

  always_ff @(posedge clk_core or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      pix_stop_settled <= 1'b1;
    end else begin
      pix_stop_settled <= pix_stop_seen;
    end
  end

  assign not_empty = rd_gray != wr_gray_seen;
  assign rd_valid = !pix_reset_seen & not_empty;
  assign drain = !core_go & not_empty;
  assign step = (rd_valid & rd_ready) | drain;
  assign rd_bin_next = rd_bin + 5'd1;
  assign rd_data = slots[rd_bin[3:0]];

  always_ff @(posedge clk_core or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      rd_gray <= '0;
    end else if (step) begin
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Read side control
  // States by {core_go, pix_reset_seen}: flush 0x, wait 11, run 10. The core
  // gives the go only once the write side has stopped and every beat written
  // before the stop has been drained.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_go <= 1'b0;
      pix_reset_seen <= 1'b1;
    end else if (!core_go) begin
      pix_reset_seen <= 1'b1;
      core_go <= pix_stop_seen & pix_stop_settled & !not_empty;
    end else if (pix_reset_seen) begin
      pix_reset_seen <= pix_stop_seen;
    end else if (pix_stop_seen) begin
      core_go <= 1'b0;
      pix_reset_seen <= 1'b1;
    end
  end

endmodule
