module scan_out_mux (
  input  logic       test_mode,
  input  logic [7:0] func_data,
  output logic [7:0] data_out
);

  logic [7:0] scan_data;

  // Chains are stitched after placement. The scan flow finds u_mux_0 to u_mux_7 by name
  // and moves pin A1 of u_mux_i from its tie cell u_tie_i to the last flop of chain i.

  sg13g2_tielo u_tie_0 (
    .L_LO(scan_data[0])
  );

  sg13g2_mux2_1 u_mux_0 (
    .A0(func_data[0]),
    .A1(scan_data[0]),
    .S (test_mode),
    .X (data_out[0])
  );

  sg13g2_tielo u_tie_1 (
    .L_LO(scan_data[1])
  );

  sg13g2_mux2_1 u_mux_1 (
    .A0(func_data[1]),
    .A1(scan_data[1]),
    .S (test_mode),
    .X (data_out[1])
  );

  sg13g2_tielo u_tie_2 (
    .L_LO(scan_data[2])
  );

  sg13g2_mux2_1 u_mux_2 (
    .A0(func_data[2]),
    .A1(scan_data[2]),
    .S (test_mode),
    .X (data_out[2])
  );

  sg13g2_tielo u_tie_3 (
    .L_LO(scan_data[3])
  );

  sg13g2_mux2_1 u_mux_3 (
    .A0(func_data[3]),
    .A1(scan_data[3]),
    .S (test_mode),
    .X (data_out[3])
  );

  sg13g2_tielo u_tie_4 (
    .L_LO(scan_data[4])
  );

  sg13g2_mux2_1 u_mux_4 (
    .A0(func_data[4]),
    .A1(scan_data[4]),
    .S (test_mode),
    .X (data_out[4])
  );

  sg13g2_tielo u_tie_5 (
    .L_LO(scan_data[5])
  );

  sg13g2_mux2_1 u_mux_5 (
    .A0(func_data[5]),
    .A1(scan_data[5]),
    .S (test_mode),
    .X (data_out[5])
  );

  sg13g2_tielo u_tie_6 (
    .L_LO(scan_data[6])
  );

  sg13g2_mux2_1 u_mux_6 (
    .A0(func_data[6]),
    .A1(scan_data[6]),
    .S (test_mode),
    .X (data_out[6])
  );

  sg13g2_tielo u_tie_7 (
    .L_LO(scan_data[7])
  );

  sg13g2_mux2_1 u_mux_7 (
    .A0(func_data[7]),
    .A1(scan_data[7]),
    .S (test_mode),
    .X (data_out[7])
  );

endmodule
