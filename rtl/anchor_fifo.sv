// Anchor queue: the two-port 512x16 SRAM with a head register
//
// Port A writes a pushed anchor at once and port B reads ahead, so the SRAM
// output holds the anchor after the head and the head register takes it
// straight from DOUT when the head leaves. An anchor pushed in cycle q reaches
// the head at the end of cycle q + 2 at the earliest. The head is presented
// as the ready anchor step of a lane: the anchor and its three forward
// neighbours with their banks and word addresses.
module anchor_fifo
  import truss_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             test_enable,

  input  logic             half,
  input  logic [4:0]       rows,

  input  logic             push,
  input  logic [9:0]       push_x,
  input  logic [3:0]       push_r,
  input  logic             push_dir,
  input  logic             take,

  output logic             head_valid,
  output logic             head_dir,
  output logic [3:0][9:0]  head_x,
  output logic [3:0][3:0]  head_r,
  output logic [3:0][8:0]  head_word,
  output logic [3:0][1:0]  head_slot,
  output logic [3:0][3:0]  head_bank,
  output logic [3:0]       head_in_half,
  output logic [15:0]      head_mask,
  output logic [9:0]       count,

  input  logic             bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [8:0]       a_bist_addr,
  input  logic [15:0]      a_bist_din,
  input  logic [15:0]      a_bist_bm,
  output logic [15:0]      a_bist_dout,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [8:0]       b_bist_addr,
  input  logic [15:0]      b_bist_din,
  input  logic [15:0]      b_bist_bm,
  output logic [15:0]      b_bist_dout
);

  // Word and slot of an entry: 40 entries a row, three a word, 214 words a half
  function automatic logic [10:0] entry_place(logic upper, logic [5:0] group, logic [3:0] r);
    logic [8:0] row_word;
    logic [1:0] row_slot;
    logic [3:0] group_word;
    logic [1:0] group_slot;
    logic [2:0] slot_sum;
    logic [8:0] word;
    row_word = (upper ? 9'd214 : 9'd0) + 9'((10'(r) * 10'd40) / 10'd3);
    row_slot = 2'(r % 4'd3);
    group_word = 4'(group / 6'd3);
    group_slot = 2'(group % 6'd3);
    slot_sum = 3'(row_slot) + 3'(group_slot);
    word = row_word + 9'(group_word) + 9'(slot_sum >= 3'd3);
    return {word, slot_sum >= 3'd3 ? 2'(slot_sum - 3'd3) : slot_sum[1:0]};
  endfunction

  // Pointers and state
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic       output_valid;
  logic       capture;
  logic       fetch;
  logic [15:0] a_dout;
  logic [15:0] b_dout;

  assign capture = output_valid && (!head_valid || take);
  assign fetch = read_pointer != write_pointer && (!output_valid || capture);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      output_valid <= 1'b0;
      head_valid <= 1'b0;
      count <= 10'd0;
    end else if (advance) begin
      write_pointer <= write_pointer + 10'(push);
      read_pointer <= read_pointer + 10'(fetch);
      output_valid <= fetch || (output_valid && !capture);
      head_valid <= capture || (head_valid && !take);
      count <= count + 10'(push) - 10'(take);
    end
  end

  // Queue memory, written by port A and read by port B
  sram_2p_512x16 u_ram (
    .clk         (clk),
    .a_men       (advance && push),
    .a_wen       (advance && push),
    .a_ren       (1'b0),
    .a_addr      (write_pointer[8:0]),
    .a_din       ({1'b0, push_x, push_r, push_dir}),
    .a_bm        (16'hffff),
    .a_dout      (a_dout),
    .b_men       (advance && fetch),
    .b_wen       (1'b0),
    .b_ren       (advance && fetch),
    .b_addr      (read_pointer[8:0]),
    .b_din       (16'h0000),
    .b_bm        (16'h0000),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_bist_bm   (a_bist_bm),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .b_bist_bm   (b_bist_bm)
  );

  assign a_bist_dout = a_dout;
  assign b_bist_dout = b_dout;

  // Head register, loaded straight from DOUT through its own clock gate
  // because the read leaves no time for an enable multiplexer.
  logic        head_clock;
  logic [14:0] head;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance && capture),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= 15'd0;
    end else begin
      head <= b_dout[14:0];
    end
  end

  // Anchor step of the head: the anchor and its forward neighbours in d1
  logic [9:0] anchor_x;
  logic [3:0] anchor_r;

  assign anchor_x = head[14:5];
  assign anchor_r = head[4:1];
  assign head_dir = head[0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [2:0]  dx;
      logic signed [2:0]  dr;
      logic signed [11:0] x;
      logic signed [6:0]  r;
      logic signed [6:0]  last_row;
      logic [10:0]        place;
      if (j == 0) begin
        dx = 3'sd0;
        dr = 3'sd0;
      end else if (head_dir) begin
        dx = j == 1 ? 3'sd0 : (j == 2 ? -3'sd1 : 3'sd1);
        dr = 3'sd1;
      end else begin
        dx = 3'sd1;
        dr = j == 1 ? 3'sd0 : (j == 2 ? -3'sd1 : 3'sd1);
      end
      x = 12'(anchor_x) + 12'(dx);
      r = 7'(anchor_r) + 7'(dr);
      last_row = 7'(rows);
      place = entry_place(half, x[9:4], r[3:0]);
      head_x[j] = x[9:0];
      head_r[j] = r[3:0];
      head_word[j] = place[10:2];
      head_slot[j] = place[1:0];
      head_bank[j] = x[3:0] + r[3:0] * 4'd3;
      head_in_half[j] = x >= 0 && x <= 12'sd639 && r >= 0 && r < last_row;
    end
  end

  // Banks of the anchor step, east {0, 1, 14, 4} or south {0, 3, 2, 4}
  logic [15:0] pattern;

  assign pattern = head_dir ? 16'b0000_0000_0001_1101 : 16'b0100_0000_0001_0011;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      head_mask[b] = pattern[4'(b) - head_bank[0]];
    end
  end

endmodule
