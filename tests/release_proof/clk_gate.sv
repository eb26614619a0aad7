// The cell with its scan enable low, for the release proofs, which have no model of
// sg13g2_slgcp_1. The latch is open while clk is low and gclk is clk anded with its output, so
// gclk rises only with clk, only where the enable was high just before that edge, and no change of
// the enable while clk is high reaches gclk. A flop on gclk thus loads at the cell's edges.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gclk = clk && enable_latched;

endmodule
