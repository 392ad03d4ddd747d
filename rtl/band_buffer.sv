// Band buffer: sixteen 512x32 banks shared by the walk and the band writer.
// A walk access and a store never meet on a bank, because the walk is never
// granted the bank reserved for the store and the store uses other banks
// only while no half is walked. Read data are registered beside each bank in
// every cycle, and since a bank's output changes only on a read, the
// register holds the last walk read until the next one.
module band_buffer
  import truss_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [9:0]   entry_x,
  input  logic [9:0]   entry_y,
  input  logic [9:0]   entry_data,
  input  logic         entry_frame_last,
  input  logic         frame_cut_out,
  input  logic [7:0]   front_anchor_threshold,
  input  logic [3:0]   front_scan_interval,
  input  logic [7:0]   front_fit_error,
  input  logic [9:0]   front_min_length,
  input  logic [9:0]   front_frame_height,

  input  logic [15:0]  bank_en,
  input  logic [15:0]  bank_mark,
  input  logic [143:0] bank_addr,
  input  logic [31:0]  bank_slot,
  output logic [511:0] bank_rdata,

  input  logic [3:0]   slot_bank,
  input  logic         store_enable,
  input  logic         store_any,

  output logic         half_ready,
  output logic         half_index,
  output logic [4:0]   half_rows,
  output logic [9:0]   half_base_row,
  output logic         half_last,
  output logic         half_cut,
  output logic [7:0]   half_anchor_threshold,
  output logic [3:0]   half_scan_interval,
  output logic [7:0]   half_fit_error,
  output logic [9:0]   half_min_length,
  input  logic         half_take,
  input  logic         half_release,

  input  logic         bank_bist_en,
  input  logic         bank_bist_men,
  input  logic         bank_bist_wen,
  input  logic         bank_bist_ren,
  input  logic [8:0]   bank_bist_addr,
  input  logic [31:0]  bank_bist_din,
  input  logic [31:0]  bank_bist_bm,
  output logic [511:0] bank_bist_dout
);

  logic [15:0]  store_write;
  logic [143:0] store_addr;
  logic [31:0]  store_slot;
  logic [143:0] store_data;
  logic [31:0]  dout [BANKS];

  band_writer u_writer (
    .clk                    (clk),
    .rst_n                  (rst_n),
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
    .slot_bank              (slot_bank),
    .store_enable           (store_enable),
    .store_any              (store_any),
    .store_write            (store_write),
    .store_addr             (store_addr),
    .store_slot             (store_slot),
    .store_data             (store_data),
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
    .half_release           (half_release)
  );

  // Banks
  // The store's entry is repeated in all three slots of the word and the bit
  // mask picks its slot. The used bits carry bank_en, so a mark writes a 1
  // under a one-bit mask and a store writes a 0.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
    logic [9:0]  field;

    assign field = {bank_en[b], store_data[9 * b +: 9]};
    assign men = bank_en[b] | store_write[b];
    assign wen = (bank_en[b] & bank_mark[b]) | store_write[b];
    assign ren = bank_en[b] & !bank_mark[b];
    assign addr = bank_en[b] ? bank_addr[9 * b +: 9] : store_addr[9 * b +: 9];
    assign din = {2'b00, field, field, field};
    assign bm = bank_en[b] ? 32'(1) << (10 * bank_slot[2 * b +: 2] + 9) : 32'h3ff << (10 * store_slot[2 * b +: 2]);

    sram_512x32 u_bank (
      .clk       (clk),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .bm        (bm),
      .dout      (dout[b]),
      .bist_en   (bank_bist_en),
      .bist_men  (bank_bist_men),
      .bist_wen  (bank_bist_wen),
      .bist_ren  (bank_bist_ren),
      .bist_addr (bank_bist_addr),
      .bist_din  (bank_bist_din),
      .bist_bm   (bank_bist_bm)
    );
  end

  // Read data registered beside each bank, with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rdata <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_rdata[32 * b +: 32] <= dout[b];
      end
    end
  end

  assign bank_bist_dout = bank_rdata;

  // The halves close on entry_frame_last, which must agree with the height
  always @(posedge clk) begin
    if (rst_n && entry_valid && entry_frame_last) begin
      assert (entry_y == front_frame_height - 10'd1) else $error("last entry of a frame on line %0d", entry_y);
    end
  end

endmodule
