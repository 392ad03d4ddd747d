// Test-only SRAM models with one stuck cell, in place of the kit's models
`timescale 1ns / 1ps

// Stuck cell selection
// +stuck=TEXT picks every macro whose instance path contains TEXT. The cell at
// +stuck_word=N, bit +stuck_bit=B then always holds +stuck_value=V. Without
// +stuck the models are fault-free.
package sram_stuck_pkg;

  typedef struct {
    bit enabled;
    int word;
    int position;
    bit value;
  } stuck_cell_t;

  function automatic bit path_contains(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic stuck_cell_t stuck_cell(string path);
    stuck_cell_t fault;
    string text;
    int value;

    fault.enabled = 1'b0;
    fault.word = 0;
    fault.position = 0;
    fault.value = 1'b0;
    if ($value$plusargs("stuck=%s", text)) begin
      fault.enabled = path_contains(path, text);
    end
    if ($value$plusargs("stuck_word=%d", value)) fault.word = value;
    if ($value$plusargs("stuck_bit=%d", value)) fault.position = value;
    if ($value$plusargs("stuck_value=%d", value)) fault.value = value[0];
    if (fault.enabled) begin
      $display("stuck cell in %s: word %0d bit %0d at %0d", path, fault.word, fault.position, fault.value);
    end
    return fault;
  endfunction

endpackage

// One port with its BIST mux, shared by the single-port macros
module sram_stuck_1p #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     din,
  input  logic [WIDTH-1:0]     bm,
  output logic [WIDTH-1:0]     dout,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [WIDTH-1:0]     bist_din,
  input  logic [WIDTH-1:0]     bist_bm
);
  import sram_stuck_pkg::*;

  logic [WIDTH-1:0] memory [WORDS];
  stuck_cell_t      fault;

  initial fault = stuck_cell($sformatf("%m"));

  function automatic logic [WIDTH-1:0] with_fault(int word, logic [WIDTH-1:0] data);
    logic [WIDTH-1:0] result;
    result = data;
    if (fault.enabled && word == fault.word) result[fault.position] = fault.value;
    return result;
  endfunction

  logic                 sel_men;
  logic                 sel_wen;
  logic                 sel_ren;
  logic [ADDR_BITS-1:0] sel_addr;
  logic [WIDTH-1:0]     sel_din;
  logic [WIDTH-1:0]     sel_bm;
  logic [WIDTH-1:0]     written;

  assign sel_men = bist_en ? bist_men : men;
  assign sel_wen = bist_en ? bist_wen : wen;
  assign sel_ren = bist_en ? bist_ren : ren;
  assign sel_addr = bist_en ? bist_addr : addr;
  assign sel_din = bist_en ? bist_din : din;
  assign sel_bm = bist_en ? bist_bm : bm;
  assign written = with_fault(int'(sel_addr), (memory[sel_addr] & ~sel_bm) | (sel_din & sel_bm));

  always @(posedge clk) begin
    if (sel_men && sel_wen) begin
      memory[sel_addr] <= written;
      if (sel_ren) dout <= written;
    end else if (sel_men && sel_ren) begin
      dout <= with_fault(int'(sel_addr), memory[sel_addr]);
    end
  end

endmodule

// Line buffer macro
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // The wrappers drive A_CLK and A_BIST_CLK from one net, so A_CLK serves both.
  sram_stuck_1p #(.WORDS(256), .WIDTH(32)) u_core (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .dout      (A_DOUT),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM)
  );

endmodule

// Band buffer macro
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_stuck_1p #(.WORDS(512), .WIDTH(32)) u_core (
    .clk       (A_CLK),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .bm        (A_BM),
    .dout      (A_DOUT),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .bist_bm   (A_BIST_BM)
  );

endmodule

// Anchor queue macro, two ports on one array
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);
  import sram_stuck_pkg::*;

  logic [15:0] memory [512];
  stuck_cell_t fault;

  initial fault = stuck_cell($sformatf("%m"));

  function automatic logic [15:0] with_fault(int word, logic [15:0] data);
    logic [15:0] result;
    result = data;
    if (fault.enabled && word == fault.word) result[fault.position] = fault.value;
    return result;
  endfunction

  // Port selection
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [15:0] a_written;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [15:0] b_written;

  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_written = with_fault(int'(a_addr), A_BIST_EN ? (memory[a_addr] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM)
                                                        : (memory[a_addr] & ~A_BM) | (A_DIN & A_BM));
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_written = with_fault(int'(b_addr), B_BIST_EN ? (memory[b_addr] & ~B_BIST_BM) | (B_BIST_DIN & B_BIST_BM)
                                                        : (memory[b_addr] & ~B_BM) | (B_DIN & B_BM));

  // Both ports share A_CLK in the wrapper. A write on both ports to one word
  // in the same edge leaves port B's data, as the kit's model does.
  always @(posedge A_CLK) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= a_written;
      if (a_ren) A_DOUT <= a_written;
    end else if (a_men && a_ren) begin
      A_DOUT <= with_fault(int'(a_addr), memory[a_addr]);
    end
    if (b_men && b_wen) begin
      memory[b_addr] <= b_written;
      if (b_ren) B_DOUT <= b_written;
    end else if (b_men && b_ren) begin
      B_DOUT <= with_fault(int'(b_addr), memory[b_addr]);
    end
  end

endmodule
