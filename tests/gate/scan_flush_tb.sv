// Scan flush through all 16 chains of the truss_lse netlist
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 16;

  real period_ns;
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int cycles;

  logic shift_clk = 1'b0;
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
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Pattern
  // Each chain gets 0011 repeated, shifted by its index, with single bits inverted at gaps
  // that grow by one from 16, so that the chain's data fit at no delay but its own.
  bit pattern [CHAINS][];
  logic sampled [CHAINS][];

  task automatic make_pattern(int chain);
    int marker = 7 + 3 * chain;
    int gap = 16;
    pattern[chain] = new[cycles];
    for (int t = 0; t < cycles; t++) begin
      pattern[chain][t] = bit'(((t + chain) >> 1) & 1);
      if (t == marker) begin
        pattern[chain][t] = !pattern[chain][t];
        marker += gap;
        gap++;
      end
    end
  endtask

  function automatic int mismatches(int chain, int delay, bit first_only);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (sampled[chain][t] !== (pattern[chain][t - delay] ^ inverted[chain])) begin
        count++;
        if (first_only) break;
      end
    end
    return count;
  endfunction

  initial begin
    automatic string failed = "";
    automatic int flops = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "SCAN FLUSH FAIL: no +period_ns");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN FLUSH FAIL: no +chain_length_%0d", chain);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value))
        $fatal(1, "SCAN FLUSH FAIL: no +chain_inverted_%0d", chain);
      inverted[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
      flops += length[chain];
    end
    cycles = 2 * longest + 128;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      sampled[chain] = new[cycles];
    end
    $display("shift period %0.3f ns, %0d cycles, longest chain %0d", period_ns, cycles, longest);

    // Shift
    // Inputs change and outputs are read at the falling edge, half a period from either
    // side of the shift edge.
    for (int t = 0; t < cycles; t++) begin
      #(period_ns / 2);
      shift_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
      #(period_ns / 2);
      shift_clk = 1'b1;
    end

    // Compare
    // The expected delay is the chain's flop count from the netlist. Every other delay up to
    // the longest chain plus 128 is tried as well, each over at least the longest chain's
    // length of data, so that a chain that fits only at another length is reported with it.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = mismatches(chain, length[chain], 1'b0);
      automatic string seen = "";
      automatic int matched = 0;
      for (int delay = 1; delay <= cycles - longest; delay++) begin
        if (delay != length[chain] && mismatches(chain, delay, 1'b1) == 0) begin
          seen = {seen, $sformatf(" %0d", delay)};
          matched++;
        end
      end
      if (errors == 0 && matched == 0) begin
        $display("chain %2d  length %4d  netlist %4d  PASS", chain, length[chain], length[chain]);
      end else begin
        $display("chain %2d  length %4s  netlist %4d  FAIL  %0d of %0d bits differ at the netlist length%s",
                 chain, matched == 1 ? seen.substr(1, seen.len() - 1) : "?", length[chain],
                 errors, cycles - length[chain], matched > 0 ? {", fits at", seen} : ", no delay fits");
        failed = {failed, $sformatf(" %0d", chain)};
      end
    end

    if (failed == "") begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
      $finish;
    end
    $display("SCAN FLUSH FAIL: chains%s", failed);
    $fatal(1);
  end

endmodule
