// Unit testbench of mbist_controller on the kit's SRAM models
`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  logic         lb_bist_en;
  logic         lb_bist_men;
  logic         lb_bist_wen;
  logic         lb_bist_ren;
  logic [7:0]   lb_bist_addr;
  logic [31:0]  lb_bist_din;
  logic [31:0]  lb_bist_bm;
  logic [191:0] lb_bist_dout;
  logic         bank_bist_en;
  logic         bank_bist_men;
  logic         bank_bist_wen;
  logic         bank_bist_ren;
  logic [8:0]   bank_bist_addr;
  logic [31:0]  bank_bist_din;
  logic [31:0]  bank_bist_bm;
  logic [511:0] bank_bist_dout;
  logic         af_bist_en;
  logic         af_a_bist_men;
  logic         af_a_bist_wen;
  logic         af_a_bist_ren;
  logic [8:0]   af_a_bist_addr;
  logic [15:0]  af_a_bist_din;
  logic [15:0]  af_a_bist_bm;
  logic [15:0]  af_a_bist_dout;
  logic         af_b_bist_men;
  logic         af_b_bist_wen;
  logic         af_b_bist_ren;
  logic [8:0]   af_b_bist_addr;
  logic [15:0]  af_b_bist_din;
  logic [15:0]  af_b_bist_bm;
  logic [15:0]  af_b_bist_dout;

  mbist_controller dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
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

  // Read registers beside the line buffers and banks, as the front end and band buffer have them
  logic [191:0] lb_raw;
  logic [511:0] bank_raw;

  always_ff @(posedge clk) begin
    lb_bist_dout <= lb_raw;
    bank_bist_dout <= bank_raw;
  end

  // Memories, with their functional ports idle
  for (genvar i = 0; i < 6; i++) begin : g_lb
    sram_256x32 u_ram (
      .clk      (clk),
      .men      (1'b0),
      .wen      (1'b0),
      .ren      (1'b0),
      .addr     (8'd0),
      .din      (32'd0),
      .bm       (32'd0),
      .dout     (lb_raw[32*i +: 32]),
      .bist_en  (lb_bist_en),
      .bist_men (lb_bist_men),
      .bist_wen (lb_bist_wen),
      .bist_ren (lb_bist_ren),
      .bist_addr(lb_bist_addr),
      .bist_din (lb_bist_din),
      .bist_bm  (lb_bist_bm)
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_bank
    sram_512x32 u_ram (
      .clk      (clk),
      .men      (1'b0),
      .wen      (1'b0),
      .ren      (1'b0),
      .addr     (9'd0),
      .din      (32'd0),
      .bm       (32'd0),
      .dout     (bank_raw[32*i +: 32]),
      .bist_en  (bank_bist_en),
      .bist_men (bank_bist_men),
      .bist_wen (bank_bist_wen),
      .bist_ren (bank_bist_ren),
      .bist_addr(bank_bist_addr),
      .bist_din (bank_bist_din),
      .bist_bm  (bank_bist_bm)
    );
  end

  sram_2p_512x16 u_af (
    .clk        (clk),
    .a_men      (1'b0),
    .a_wen      (1'b0),
    .a_ren      (1'b0),
    .a_addr     (9'd0),
    .a_din      (16'd0),
    .a_bm       (16'd0),
    .a_dout     (af_a_bist_dout),
    .b_men      (1'b0),
    .b_wen      (1'b0),
    .b_ren      (1'b0),
    .b_addr     (9'd0),
    .b_din      (16'd0),
    .b_bm       (16'd0),
    .b_dout     (af_b_bist_dout),
    .bist_en    (af_bist_en),
    .a_bist_men (af_a_bist_men),
    .a_bist_wen (af_a_bist_wen),
    .a_bist_ren (af_a_bist_ren),
    .a_bist_addr(af_a_bist_addr),
    .a_bist_din (af_a_bist_din),
    .a_bist_bm  (af_a_bist_bm),
    .b_bist_men (af_b_bist_men),
    .b_bist_wen (af_b_bist_wen),
    .b_bist_ren (af_b_bist_ren),
    .b_bist_addr(af_b_bist_addr),
    .b_bist_din (af_b_bist_din),
    .b_bist_bm  (af_b_bist_bm)
  );

  always #3.846 clk = ~clk;

  string test_name;
  int    errors = 0;
  int    cycles = 0;
  int    lb_writes = 0;
  int    bank_top_writes = 0;
  int    bank_reads = 0;
  int    b_writes = 0;

  // Access counts, to see every word covered and the short macros left alone above 255
  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (lb_bist_men && lb_bist_wen) begin
        lb_writes++;
      end
      if (bank_bist_men && bank_bist_wen && bank_bist_addr[8]) begin
        bank_top_writes++;
      end
      if (bank_bist_men && bank_bist_ren) begin
        bank_reads++;
      end
      if (af_b_bist_men && af_b_bist_wen) begin
        b_writes++;
      end
      if (mbist_done && !mbist_en) begin
        $error("mbist_done outside BIST mode");
        errors++;
      end
    end
  end

  // The last read of the run sees a bad bit, which must still reach mbist_fail before done. The
  // bit is held from the falling edge after the macro has read, so only that read is hit.
  initial begin
    if ($test$plusargs("test=last_read_fault")) begin
      wait (bank_reads == 2 * 5 * 512);
      @(negedge clk);
      force g_bank[0].u_ram.dout[0] = 1'b0;
    end
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pass";
    end
    mbist_en = test_name != "functional";
    repeat (4) @(negedge clk);

    // Faults are held on the wrapper's read data, past the macro model
    case (test_name)
      "bank_fault": force g_bank[11].u_ram.dout[17] = 1'b0;
      "lb_fault": force g_lb[4].u_ram.dout[2] = 1'b1;
      "port_b_fault": force u_af.b_dout[9] = 1'b1;
      default: begin
      end
    endcase

    rst_n = 1'b1;

    if (test_name == "functional") begin
      repeat (12000) @(negedge clk);
      if (mbist_done || mbist_fail || lb_bist_en || bank_bist_en || af_bist_en) begin
        $error("BIST outputs active outside BIST mode");
        errors++;
      end
      if (lb_writes != 0 || bank_reads != 0) begin
        $error("BIST accesses outside BIST mode");
        errors++;
      end
    end else begin
      while (!mbist_done) begin
        @(negedge clk);
      end
      $display("done after %0d cycles, fail %b, line buffer writes %0d, bank reads %0d, port B writes %0d",
               cycles, mbist_fail, lb_writes, bank_reads, b_writes);
      // Per pass: 5 writes and 5 reads of each word
      if (lb_writes != 2 * 5 * 256 || bank_reads != 2 * 5 * 512 || b_writes != 5 * 512) begin
        $error("access counts differ from two passes of March C-");
        errors++;
      end
      if (bank_top_writes != 2 * 5 * 256) begin
        $error("upper half of the 512-word macros written %0d times", bank_top_writes);
        errors++;
      end
      if (mbist_fail != (test_name != "pass")) begin
        $error("mbist_fail is %b", mbist_fail);
        errors++;
      end
      repeat (50) @(negedge clk);
      if (!mbist_done) begin
        $error("mbist_done fell");
        errors++;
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
