// Unknown SRAM controls, which the kit's SRAM models ignore
// The kit's models skip an access whose enables are unknown instead of corrupting the
// array, so an unknown enable never shows at the outputs. This monitor is bound to every
// macro port and reports such enables, and unknown addresses of enabled accesses, at each
// falling clock edge once the resets are released. The BIST controls are sampled on the
// functional clock, since A_CLK and A_BIST_CLK of every macro come from clk_core.
module sram_x_monitor #(
  parameter int ADDRESS_BITS = 9
) (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read,
  input logic [ADDRESS_BITS-1:0] address,
  input logic bist_select,
  input logic bist_enable,
  input logic bist_write,
  input logic bist_read,
  input logic [ADDRESS_BITS-1:0] bist_address
);

  always @(negedge clk) begin
    if (reset_x_tb.released) begin
      reset_x_tb.sram_sample($sformatf("%m"),
        !$isunknown({bist_select, enable, write, read, bist_enable, bist_write, bist_read})
        && !(enable === 1'b1 && $isunknown(address))
        && !(bist_enable === 1'b1 && $isunknown(bist_address)));
    end
  end

endmodule
