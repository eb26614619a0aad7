// The kit's clock gate for the proof, after the testbench's model of the cell: the latch is open
// while CLK is low, and GCLK is CLK anded with its output.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
