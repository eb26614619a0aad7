module spi_rst (
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic frame_rst_n;

  // Kit cells keep synthesis from restructuring this asynchronous reset, so each input
  // has one path through two gates and a change on one input cannot glitch the output.
  sg13g2_nand2b_1 u_frame_gate (
    .A_N(test_mode),
    .B  (spi_cs_n),
    .Y  (frame_rst_n)
  );

  sg13g2_and2_1 u_reset_gate (
    .A(rst_n),
    .B(frame_rst_n),
    .X(rst_out_n)
  );

endmodule
