// Two stages of the through bus
module feed_pipe (
  input  logic         clk,
  input  logic [143:0] feed_in,
  output logic [143:0] feed_out
);

  logic [143:0] stage1;
  logic [143:0] stage2;

  // No reset, so the latency stays at two cycles through any reset.
  always_ff @(posedge clk) begin
    stage1 <= feed_in;
    stage2 <= stage1;
  end

  assign feed_out = stage2;

endmodule
