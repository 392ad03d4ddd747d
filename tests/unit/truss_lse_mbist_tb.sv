// Memory BIST at the block's ports, on good memories and on one with a stuck cell
`timescale 1ns / 1ps

module truss_lse_mbist_tb;
  import truss_pkg::*;

  localparam real RESET_NS = 160.0;
  localparam int MARCH_CYCLES = 2 * 10 * 512;

  // Ports
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic [7:0] s_pix_tdata = 8'h00;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tready;
  logic s_pix_tlast = 1'b0;
  logic s_pix_tuser = 1'b0;
  logic [63:0] m_seg_tdata;
  logic m_seg_tvalid;
  logic m_seg_tready = 1'b1;
  logic m_seg_tlast;
  logic [143:0] feed_in = '0;
  logic [143:0] feed_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic mbist_en = 1'b1;
  logic mbist_done;
  logic mbist_fail;

  truss_lse dut (.*);

  int errors = 0;

  function automatic void fail(string message);
    if (errors < 10) $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endfunction

  // Clocks
  real core_period_ns = 7.692;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) clk_core = !clk_core;
    end
  end

  initial begin
    #3.137;
    forever begin
      #5.0 clk_pix = !clk_pix;
    end
  end

  // Watchdog
  initial begin
    #(RESET_NS + 6.0 * MARCH_CYCLES * 7.692);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // Pixel beats are offered throughout, and BIST mode must take none of them.
  always @(posedge clk_core) begin
    if (rst_core_n && (s_pix_tready !== 1'b0 || m_seg_tvalid !== 1'b0)) begin
      fail($sformatf("s_pix_tready %b and m_seg_tvalid %b in BIST mode", s_pix_tready, m_seg_tvalid));
    end
  end

  initial begin
    string stuck;
    bit expect_fail;
    longint cycles;
    longint fail_cycle;

    expect_fail = $value$plusargs("stuck=%s", stuck);
    s_pix_tvalid = 1'b1;
    s_pix_tuser = 1'b1;

    // Release away from a clock edge
    #(RESET_NS + 1.0);
    rst_pix_n = 1'b1;
    rst_core_n = 1'b1;

    cycles = 0;
    fail_cycle = 0;
    while (mbist_done !== 1'b1 && cycles <= 4 * MARCH_CYCLES) begin
      @(posedge clk_core);
      cycles++;
      if (mbist_fail === 1'b1 && fail_cycle == 0) fail_cycle = cycles;
      if (mbist_fail === 1'b1 && mbist_done !== 1'b1 && !expect_fail) fail("mbist_fail with good memories");
    end
    $display("mbist_done after %0d clk_core cycles, mbist_fail first high at cycle %0d", cycles, fail_cycle);

    if (mbist_done !== 1'b1) fail($sformatf("mbist_done not high after %0d clk_core cycles", cycles));
    if (cycles < MARCH_CYCLES) begin
      fail($sformatf("mbist_done after %0d cycles, fewer than the %0d of March C- twice on 512 words",
                     cycles, MARCH_CYCLES));
    end
    if (expect_fail && fail_cycle == 0) fail($sformatf("stuck cell in %s not found", stuck));

    // Both flags hold until the next reset
    repeat (64) begin
      @(posedge clk_core);
      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
        fail($sformatf("after BIST mbist_done %b and mbist_fail %b", mbist_done, mbist_fail));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
