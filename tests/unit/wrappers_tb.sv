// Testbench of the common wrappers: reset synchronizer, synchronizer, clock
// gate, through-bus stages and the two-port SRAM wrapper
`timescale 1ns/1ps
module wrappers_tb;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int errors = 0;

  task automatic check(bit ok, string text);
    if (!ok) begin
      $display("ERROR %0t: %s", $time, text);
      errors++;
    end
  endtask

  // Reset synchronizer, functional and test mode
  logic rst_pin = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin),
    .test_mode (test_mode),
    .rst_n_out (rst_out)
  );

  // Synchronizer with a reset value of 1
  logic sync_d = 1'b0;
  logic sync_q;

  sync_cell #(.RESET_VALUE(1'b1)) u_sync (
    .clk   (clk),
    .rst_n (rst_out),
    .d     (sync_d),
    .q     (sync_q)
  );

  // Clock gate counting its pulses
  logic gate_enable = 1'b0;
  logic scan_enable = 1'b0;
  logic gated;
  int   pulses = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated)
  );

  always @(posedge gated) begin
    pulses++;
  end

  // Through bus
  logic [143:0] feed_in = '0;
  logic [143:0] feed_out;

  feed_pipe u_feed (
    .clk      (clk),
    .feed_in  (feed_in),
    .feed_out (feed_out)
  );

  // Two-port SRAM
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [15:0] a_din = '0;
  logic [15:0] a_bm = '1;
  logic [15:0] a_dout;
  logic        b_men = 1'b0;
  logic        b_wen = 1'b0;
  logic        b_ren = 1'b0;
  logic [8:0]  b_addr = '0;
  logic [15:0] b_din = '0;
  logic [15:0] b_bm = '1;
  logic [15:0] b_dout;
  logic        bist_en = 1'b0;
  logic        a_bist_men = 1'b0;
  logic        a_bist_wen = 1'b0;
  logic        a_bist_ren = 1'b0;
  logic [8:0]  a_bist_addr = '0;
  logic [15:0] a_bist_din = '0;
  logic [15:0] a_bist_bm = '1;
  logic        b_bist_men = 1'b0;
  logic        b_bist_wen = 1'b0;
  logic        b_bist_ren = 1'b0;
  logic [8:0]  b_bist_addr = '0;
  logic [15:0] b_bist_din = '0;
  logic [15:0] b_bist_bm = '1;

  sram_2p_512x16 u_ram (.*);

  initial begin
    // Reset held, then released after two edges
    repeat (3) @(negedge clk);
    check(rst_out === 1'b0, "reset released while the pin is low");
    check(sync_q === 1'b1, "synchronizer not at its reset value");
    rst_pin = 1'b1;
    @(negedge clk);
    check(rst_out === 1'b0, "reset released after one edge");
    @(negedge clk);
    check(rst_out === 1'b1, "reset not released after two edges");
    rst_pin = 1'b0;
    #1;
    check(rst_out === 1'b0, "reset not asserted at once");
    rst_pin = 1'b1;
    repeat (2) @(negedge clk);

    // Synchronizer: two edges of latency
    sync_d = 1'b0;
    @(negedge clk);
    check(sync_q === 1'b1, "synchronizer passed its input after one edge");
    @(negedge clk);
    check(sync_q === 1'b0, "synchronizer did not pass its input after two edges");

    // Test mode passes the pin straight through
    test_mode = 1'b1;
    rst_pin = 1'b0;
    #1;
    check(rst_out === 1'b0, "test mode does not pass the pin");
    rst_pin = 1'b1;
    #1;
    check(rst_out === 1'b1, "test mode does not pass the pin release");
    test_mode = 1'b0;

    // Clock gate: pulses only while enabled or in test
    @(negedge clk);
    pulses = 0;
    repeat (4) @(negedge clk);
    check(pulses == 0, "gated clock runs while disabled");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(pulses == 4, "gated clock misses pulses while enabled");
    gate_enable = 1'b0;
    scan_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(pulses == 7, "gated clock not open in test");
    scan_enable = 1'b0;

    // Through bus: a word is on feed_out after its second edge
    for (int i = 0; i < 6; i++) begin
      feed_in = {9{16'(i * 4369 + 1)}};
      @(negedge clk);
      if (i >= 1) begin
        check(feed_out === {9{16'((i - 1) * 4369 + 1)}}, "through bus latency is not two cycles");
      end
    end

    // SRAM: write on port A, read on port B, masked write, hold without a read
    a_men = 1'b1;
    a_wen = 1'b1;
    a_addr = 9'd17;
    a_din = 16'hbeef;
    @(negedge clk);
    a_bm = 16'h00ff;
    a_din = 16'h1234;
    @(negedge clk);
    a_men = 1'b0;
    a_wen = 1'b0;
    b_men = 1'b1;
    b_ren = 1'b1;
    b_addr = 9'd17;
    @(negedge clk);
    check(b_dout === 16'hbe34, "port B reads the wrong word after a masked write");
    b_ren = 1'b0;
    b_men = 1'b0;
    repeat (2) @(negedge clk);
    check(b_dout === 16'hbe34, "port B output changed without a read");

    // BIST ports take over both ports
    bist_en = 1'b1;
    a_bist_men = 1'b1;
    a_bist_wen = 1'b1;
    a_bist_addr = 9'd400;
    a_bist_din = 16'h5555;
    @(negedge clk);
    a_bist_wen = 1'b0;
    a_bist_men = 1'b0;
    b_bist_men = 1'b1;
    b_bist_ren = 1'b1;
    b_bist_addr = 9'd400;
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 9'd17;
    @(negedge clk);
    check(b_dout === 16'h5555, "BIST read on port B differs");
    check(a_dout !== 16'hbe34, "functional read went through in BIST mode");
    bist_en = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("wrapper checks failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
