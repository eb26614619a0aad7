// A bank with an asynchronous reset keeps its gate open while the reset is low. A simulation that
// starts with the reset already low gives its flops no reset edge, so only a clock edge resets them.
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK(gclk),
    .GATE(enable),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
