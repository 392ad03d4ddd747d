// Four-state reset of the truss_lse netlist from an unknown start
`timescale 1ns/1ps
module reset_x_tb;

  localparam int CHAINS = 16;
  localparam int RESET_PIX_CYCLES = 16;
  localparam int CHECK_CORE_CYCLES = 2000;
  localparam logic [63:0] ZERO_TRAILER = {2'b10, 13'd0, 1'b1, 48'd0};

  real core_period_ns;
  real pix_period_ns;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pix_n = 1'b1;
  logic [143:0] feed_in = '0;
  logic [143:0] feed_out;
  logic [63:0] m_seg_tdata;
  logic m_seg_tvalid;
  logic m_seg_tlast;
  logic s_pix_tready;
  logic mbist_done;
  logic mbist_fail;
  logic [CHAINS-1:0] scan_out;

  // Functional mode, no pixels, output always taken
  truss_lse dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_pix_n),
    .s_pix_tdata  (8'h00),
    .s_pix_tvalid (1'b0),
    .s_pix_tready (s_pix_tready),
    .s_pix_tlast  (1'b0),
    .s_pix_tuser  (1'b0),
    .m_seg_tdata  (m_seg_tdata),
    .m_seg_tvalid (m_seg_tvalid),
    .m_seg_tready (1'b1),
    .m_seg_tlast  (m_seg_tlast),
    .feed_in      (feed_in),
    .feed_out     (feed_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Results by output
  typedef enum int {TVALID, TLAST, TREADY, DONE, FAIL, TDATA, FEED, SCAN_CORE, SCAN_PIX, SRAM, OUTPUTS} output_t;
  string names [OUTPUTS] = '{"m_seg_tvalid", "m_seg_tlast", "s_pix_tready", "mbist_done", "mbist_fail",
                             "m_seg_tdata while m_seg_tvalid", "feed_out", "scan_out[14:0]", "scan_out[15]",
                             "SRAM enables and addresses"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int errors = 0;

  function automatic void sample(output_t which, logic known_ok);
    samples[which]++;
    if (!known_ok) begin
      if (unknown[which] == 0) first_unknown[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  // SRAM ports
  string sram_ports [string];

  function automatic void sram_sample(string port, bit known_ok);
    sram_ports[port] = port;
    if (!known_ok && unknown[SRAM] == 0) $display("unknown SRAM control first at %s", port);
    sample(SRAM, known_ok);
  endfunction

  bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_x_monitor #(.ADDRESS_BITS(8)) u_x_monitor (
    .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR),
    .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN),
    .bist_read(A_BIST_REN), .bist_address(A_BIST_ADDR));
  bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_x_monitor #(.ADDRESS_BITS(9)) u_x_monitor (
    .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR),
    .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN),
    .bist_read(A_BIST_REN), .bist_address(A_BIST_ADDR));
  bind RM_IHPSG13_2P_512x16_c2_bm_bist sram_x_monitor #(.ADDRESS_BITS(9)) u_x_monitor_a (
    .clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN), .address(A_ADDR),
    .bist_select(A_BIST_EN), .bist_enable(A_BIST_MEN), .bist_write(A_BIST_WEN),
    .bist_read(A_BIST_REN), .bist_address(A_BIST_ADDR));
  bind RM_IHPSG13_2P_512x16_c2_bm_bist sram_x_monitor #(.ADDRESS_BITS(9)) u_x_monitor_b (
    .clk(B_CLK), .enable(B_MEN), .write(B_WEN), .read(B_REN), .address(B_ADDR),
    .bist_select(B_BIST_EN), .bist_enable(B_BIST_MEN), .bist_write(B_BIST_WEN),
    .bist_read(B_BIST_REN), .bist_address(B_BIST_ADDR));

  function automatic string pad(string text);
    while (text.len() < 32) text = {text, " "};
    return text;
  endfunction

  function automatic void error(string text);
    if (errors < 20) $display("ERROR %0.3f ns: %s", $realtime, text);
    errors++;
  endfunction

  // Clocks
  // clk_pix starts a third of a period late, so that no edges of the two clocks meet.
  bit running = 1'b0;
  logic [CHAINS+4:0] start_unknown;
  realtime asserted_at;
  realtime released_at;
  bit in_reset = 1'b0;
  bit released = 1'b0;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) $fatal(1, "RESET X FAIL: no +core_period_ns");
    if (!$value$plusargs("pix_period_ns=%f", pix_period_ns)) $fatal(1, "RESET X FAIL: no +pix_period_ns");
    running = 1'b1;
    forever begin
      #(core_period_ns / 2) clk_core = !clk_core;
    end
  end

  initial begin
    wait (running);
    #(pix_period_ns / 3);
    forever begin
      #(pix_period_ns / 2) clk_pix = !clk_pix;
    end
  end

  // Core side
  // Inputs change and outputs are read at the falling edge.
  logic [143:0] feed_history [$];
  int words = 0;

  always @(negedge clk_core) begin
    if (feed_history.size() >= 2) begin
      sample(FEED, !$isunknown(feed_out));
      if (!$isunknown(feed_out) && feed_out !== feed_history[feed_history.size() - 2])
        error("feed_out is not feed_in of two cycles before");
    end

    if (in_reset && $realtime - asserted_at > 4 * pix_period_ns || released) begin
      sample(TVALID, !$isunknown(m_seg_tvalid));
      sample(TLAST, !$isunknown(m_seg_tlast));
      sample(DONE, !$isunknown(mbist_done));
      sample(FAIL, !$isunknown(mbist_fail));
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) error("mbist_done or mbist_fail is not low outside BIST mode");
      if (in_reset && m_seg_tvalid !== 1'b0) error("m_seg_tvalid is not low in reset");
    end
    if (released) begin
      sample(SCAN_CORE, !$isunknown(scan_out[CHAINS-2:0]));
      if (m_seg_tvalid === 1'b1) begin
        sample(TDATA, !$isunknown(m_seg_tdata));
        if (words == 0 && (m_seg_tdata !== ZERO_TRAILER || m_seg_tlast !== 1'b1))
          error($sformatf("first word %h, tlast %b, is not the zero trailer", m_seg_tdata, m_seg_tlast));
        if (words > 0) error("a word follows the zero trailer with no input");
        words++;
      end
    end

    feed_history.push_back({$urandom, $urandom, $urandom, $urandom, $urandom});
    if (feed_history.size() > 4) void'(feed_history.pop_front());
    feed_in = feed_history[feed_history.size() - 1];
  end

  // Pixel side
  int ready_cycle = -1;
  int pix_cycles_released = 0;

  always @(negedge clk_pix) begin
    if (in_reset && $realtime - asserted_at > 4 * pix_period_ns || released) begin
      sample(TREADY, !$isunknown(s_pix_tready));
      if (in_reset && s_pix_tready !== 1'b0) error("s_pix_tready is not low in reset");
    end
    if (released) begin
      sample(SCAN_PIX, !$isunknown(scan_out[CHAINS-1]));
      pix_cycles_released++;
      if (s_pix_tready === 1'b1 && ready_cycle < 0) ready_cycle = pix_cycles_released;
      if (ready_cycle >= 0 && s_pix_tready !== 1'b1) error("s_pix_tready falls with no input");
    end
  end

  // Reset sequence
  // Both resets are asserted and released together, off the edges of both clocks, after a
  // few cycles in which every register is unknown.
  initial begin
    automatic string failed = "";
    wait (running);
    #(4 * pix_period_ns + 0.37);

    // The run means nothing unless the registers start unknown.
    start_unknown = {m_seg_tvalid, m_seg_tlast, s_pix_tready, mbist_done, mbist_fail, scan_out};
    $display("before reset: control outputs %b", start_unknown);
    if (!$isunknown(start_unknown)) error("every control output is known before the reset, so the start was not unknown");

    asserted_at = $realtime;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    in_reset = 1'b1;

    // Both outputs fall at once on an asserted reset, before any clock edge.
    #0.5;
    sample(TVALID, !$isunknown(m_seg_tvalid));
    sample(TREADY, !$isunknown(s_pix_tready));
    if (m_seg_tvalid !== 1'b0) error("m_seg_tvalid does not fall at once");
    if (s_pix_tready !== 1'b0) error("s_pix_tready does not fall at once");
    #(RESET_PIX_CYCLES * pix_period_ns - 0.5);
    released_at = $realtime;
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    $display("resets asserted at %0.3f ns, released at %0.3f ns (%0d clk_pix cycles)",
             asserted_at, released_at, RESET_PIX_CYCLES);

    repeat (CHECK_CORE_CYCLES) @(posedge clk_core);
    #(core_period_ns / 4);

    // Report
    if (ready_cycle < 0 || ready_cycle > 8)
      error($sformatf("s_pix_tready rose %0d clk_pix cycles after release, not within 8", ready_cycle));
    if (words != 1) error($sformatf("%0d words after release, not the zero trailer alone", words));
    if (sram_ports.size() != 24) error($sformatf("%0d SRAM ports monitored, not 24", sram_ports.size()));
    $display("%s %8s %8s  %s", pad("output"), "samples", "unknown", "first unknown");
    for (int which = 0; which < OUTPUTS; which++) begin
      $display("%s %8d %8d  %s", pad(names[which]), samples[which], unknown[which],
               unknown[which] ? $sformatf("%0.3f ns", first_unknown[which]) : "-");
      if (samples[which] == 0) error($sformatf("%s never sampled", names[which]));
      if (unknown[which] > 0) failed = {failed, failed == "" ? "" : ", ", names[which]};
    end
    if (failed != "") begin
      $display("RESET X FAIL: unknown %s; %0d errors", failed, errors);
      $fatal(1);
    end
    if (errors > 0) begin
      $display("RESET X FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("RESET X PASS: no control output unknown in %0d core cycles after release", CHECK_CORE_CYCLES);
    $finish;
  end

endmodule
