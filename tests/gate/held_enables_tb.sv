// SRAM memory enables of the truss_lse netlist held low in scan shift
`timescale 1ns/1ps
module held_enables_tb;

  localparam int CHAINS = 16;
  localparam int LOAD_CYCLES = 760;
  localparam int RANDOM_LOADS = 5;
  localparam int PATTERN_CYCLES = 1520;
  localparam int PATTERNS = 3;

  real period_ns;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [143:0] feed_out;
  logic [63:0] m_seg_tdata;
  logic s_pix_tready;
  logic m_seg_tvalid;
  logic m_seg_tlast;
  logic mbist_done;
  logic mbist_fail;

  // Shift mode, resets held inactive, both clocks on the shift clock
  truss_lse dut (
    .clk_core     (shift_clk),
    .rst_core_n   (1'b1),
    .clk_pix      (shift_clk),
    .rst_pix_n    (1'b1),
    .s_pix_tdata  (8'h00),
    .s_pix_tvalid (1'b0),
    .s_pix_tready (s_pix_tready),
    .s_pix_tlast  (1'b0),
    .s_pix_tuser  (1'b0),
    .m_seg_tdata  (m_seg_tdata),
    .m_seg_tvalid (m_seg_tvalid),
    .m_seg_tready (1'b0),
    .m_seg_tlast  (m_seg_tlast),
    .feed_in      (144'h0),
    .feed_out     (feed_out),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Pin and enable of every SRAM memory-enable pin, written from the netlist
  `include "shift_hold_probes.svh"

  int held [PINS][PATTERNS];
  int high [PINS];
  int unknown [PINS];
  int shift_cycles [PATTERNS];
  int captures = 0;

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // One clock cycle
  // Inputs and scan_en change at the falling edge. The pins are sampled a quarter period
  // before the rising edge, so that the values counted are the ones the macros take at that
  // edge. A cycle with scan_en low is a capture and is not counted.
  task automatic cycle(int pattern, int position, bit shift);
    #(period_ns / 2);
    shift_clk = 1'b0;
    scan_en = shift;
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (pattern)
        0: scan_in[chain] = 1'($urandom);
        1: scan_in[chain] = 1'(((position + chain) >> 1) & 1);
        default: scan_in[chain] = 1'((position + chain) & 1);
      endcase
    end
    #(period_ns / 4);
    if (scan_en) begin
      shift_cycles[pattern]++;
      for (int pin = 0; pin < PINS; pin++) begin
        if (pin_level[pin] === 1'b1) high[pin]++;
        else if (pin_level[pin] !== 1'b0) unknown[pin]++;
        else if (enable_level[pin] === 1'b1) held[pin][pattern]++;
      end
    end else begin
      captures++;
    end
    #(period_ns / 4);
    shift_clk = 1'b1;
  endtask

  initial begin
    automatic string failed = "";
    automatic int failures = 0;
    automatic int total_cycles = 0;
    automatic int least = -1;
    automatic int most = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "SHIFT HOLD FAIL: no +period_ns");
    $display("shift period %0.3f ns, %0d loads of %0d random cycles with a capture after each, %0d cycles of each chain pattern",
             period_ns, RANDOM_LOADS, LOAD_CYCLES, PATTERN_CYCLES);

    // Random loads
    for (int load = 0; load < RANDOM_LOADS; load++) begin
      for (int t = 0; t < LOAD_CYCLES; t++) cycle(0, t, 1'b1);
      cycle(0, LOAD_CYCLES, 1'b0);
    end

    // Chain patterns
    for (int t = 0; t < PATTERN_CYCLES; t++) cycle(1, t, 1'b1);
    for (int t = 0; t < PATTERN_CYCLES; t++) cycle(2, t, 1'b1);

    // Table
    for (int pattern = 0; pattern < PATTERNS; pattern++) total_cycles += shift_cycles[pattern];
    $display("");
    $display("Shift cycles in which the enable is high and the pin low, and cycles with the pin not low");
    $display("    %s %s %7s %7s %7s %7s %5s %7s  %s", pad("pin", 44), pad("hold gate", 40), "random", "0011",
             "0101", "held", "high", "unknown", "result");
    for (int pin = 0; pin < PINS; pin++) begin
      automatic int count = 0;
      automatic string result = "PASS";
      for (int pattern = 0; pattern < PATTERNS; pattern++) count += held[pin][pattern];
      if (high[pin] + unknown[pin] > 0 && count == 0) result = "FAIL, not low in shift and never held";
      else if (high[pin] + unknown[pin] > 0) result = "FAIL, not low in shift";
      else if (count == 0) result = "FAIL, never held";
      if (result != "PASS") begin
        failed = {failed, " ", PIN_NAMES[pin]};
        failures++;
      end
      if (least < 0 || count < least) least = count;
      if (count > most) most = count;
      $display("%2d  %s %s %7d %7d %7d %7d %5d %7d  %s", pin, pad(PIN_NAMES[pin], 44), pad(GATES[pin], 40),
               held[pin][0], held[pin][1], held[pin][2], count, high[pin], unknown[pin], result);
    end
    $display("    %s %7d %7d %7d %7d", pad("shift cycles", 85), shift_cycles[0], shift_cycles[1],
             shift_cycles[2], total_cycles);
    $display("");

    if (failures == 0) begin
      $display("SHIFT HOLD PASS: %0d pins low in all %0d shift cycles, held against a high enable in %0d to %0d of them, %0d captures",
               PINS, total_cycles, least, most, captures);
      $finish;
    end
    $display("SHIFT HOLD FAIL: %0d of %0d pins:%s", failures, PINS, failed);
    $fatal(1);
  end

endmodule
