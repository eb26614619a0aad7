module agadez_chip (
  input  wire        clk_core,
  input  wire        clk_link,
  input  wire        spi_sck,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  input  wire [15:0] dsc_data,
  input  wire        dsc_valid,
  output wire        dsc_ready,

  output wire [15:0] gnt_data,
  output wire        gnt_valid,
  input  wire        gnt_ready,

  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq
);

  wire        core_clk_core;
  wire        core_clk_link;
  wire        core_spi_sck;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [15:0] core_dsc_data;
  wire        core_dsc_valid;
  wire        core_dsc_ready;
  wire [15:0] core_gnt_data;
  wire        core_gnt_valid;
  wire        core_gnt_ready;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_spi_miso_oe;
  wire        core_irq;

  agadez_core u_core (
    .clk_core   (core_clk_core),
    .clk_link   (core_clk_link),
    .spi_sck    (core_spi_sck),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .dsc_data   (core_dsc_data),
    .dsc_valid  (core_dsc_valid),
    .dsc_ready  (core_dsc_ready),
    .gnt_data   (core_gnt_data),
    .gnt_valid  (core_gnt_valid),
    .gnt_ready  (core_gnt_ready),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .spi_miso_oe(core_spi_miso_oe),
    .irq        (core_irq)
  );

  // west edge, south to north
  sg13g2_IOPadIn u_pad_w_00_clk_link (
    .pad(clk_link),
    .p2c(core_clk_link)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_w_01_vdd ();

  sg13g2_IOPadIn u_pad_w_02_dsc_data_0 (
    .pad(dsc_data[0]),
    .p2c(core_dsc_data[0])
  );

  sg13g2_IOPadIn u_pad_w_03_dsc_data_1 (
    .pad(dsc_data[1]),
    .p2c(core_dsc_data[1])
  );

  sg13g2_IOPadIn u_pad_w_04_dsc_data_2 (
    .pad(dsc_data[2]),
    .p2c(core_dsc_data[2])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w_05_iovdd ();

  sg13g2_IOPadIn u_pad_w_06_dsc_data_3 (
    .pad(dsc_data[3]),
    .p2c(core_dsc_data[3])
  );

  sg13g2_IOPadIn u_pad_w_07_dsc_data_4 (
    .pad(dsc_data[4]),
    .p2c(core_dsc_data[4])
  );

  sg13g2_IOPadIn u_pad_w_08_dsc_data_5 (
    .pad(dsc_data[5]),
    .p2c(core_dsc_data[5])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_w_09_vss ();

  sg13g2_IOPadIn u_pad_w_10_dsc_data_6 (
    .pad(dsc_data[6]),
    .p2c(core_dsc_data[6])
  );

  sg13g2_IOPadIn u_pad_w_11_dsc_data_7 (
    .pad(dsc_data[7]),
    .p2c(core_dsc_data[7])
  );

  sg13g2_IOPadIn u_pad_w_12_dsc_data_8 (
    .pad(dsc_data[8]),
    .p2c(core_dsc_data[8])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_w_13_iovss ();

  sg13g2_IOPadIn u_pad_w_14_dsc_data_9 (
    .pad(dsc_data[9]),
    .p2c(core_dsc_data[9])
  );

  sg13g2_IOPadIn u_pad_w_15_dsc_data_10 (
    .pad(dsc_data[10]),
    .p2c(core_dsc_data[10])
  );

  sg13g2_IOPadIn u_pad_w_16_dsc_data_11 (
    .pad(dsc_data[11]),
    .p2c(core_dsc_data[11])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_w_17_vdd ();

  sg13g2_IOPadIn u_pad_w_18_dsc_data_12 (
    .pad(dsc_data[12]),
    .p2c(core_dsc_data[12])
  );

  sg13g2_IOPadIn u_pad_w_19_dsc_data_13 (
    .pad(dsc_data[13]),
    .p2c(core_dsc_data[13])
  );

  sg13g2_IOPadIn u_pad_w_20_dsc_data_14 (
    .pad(dsc_data[14]),
    .p2c(core_dsc_data[14])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w_21_iovdd ();

  sg13g2_IOPadIn u_pad_w_22_dsc_data_15 (
    .pad(dsc_data[15]),
    .p2c(core_dsc_data[15])
  );

  sg13g2_IOPadIn u_pad_w_23_dsc_valid (
    .pad(dsc_valid),
    .p2c(core_dsc_valid)
  );

  sg13g2_IOPadOut30mA u_pad_w_24_dsc_ready (
    .pad(dsc_ready),
    .c2p(core_dsc_ready)
  );

  // south edge, west to east
  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_00_iovss ();

  sg13g2_IOPadOut30mA u_pad_s_01_gnt_data_0 (
    .pad(gnt_data[0]),
    .c2p(core_gnt_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_s_02_gnt_data_1 (
    .pad(gnt_data[1]),
    .c2p(core_gnt_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_s_03_gnt_data_2 (
    .pad(gnt_data[2]),
    .c2p(core_gnt_data[2])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_s_04_vss ();

  sg13g2_IOPadOut30mA u_pad_s_05_gnt_data_3 (
    .pad(gnt_data[3]),
    .c2p(core_gnt_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_s_06_gnt_data_4 (
    .pad(gnt_data[4]),
    .c2p(core_gnt_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_s_07_gnt_data_5 (
    .pad(gnt_data[5]),
    .c2p(core_gnt_data[5])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s_08_iovdd ();

  sg13g2_IOPadOut30mA u_pad_s_09_gnt_data_6 (
    .pad(gnt_data[6]),
    .c2p(core_gnt_data[6])
  );

  sg13g2_IOPadOut30mA u_pad_s_10_gnt_data_7 (
    .pad(gnt_data[7]),
    .c2p(core_gnt_data[7])
  );

  sg13g2_IOPadOut30mA u_pad_s_11_gnt_data_8 (
    .pad(gnt_data[8]),
    .c2p(core_gnt_data[8])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_s_12_vdd ();

  sg13g2_IOPadOut30mA u_pad_s_13_gnt_data_9 (
    .pad(gnt_data[9]),
    .c2p(core_gnt_data[9])
  );

  sg13g2_IOPadOut30mA u_pad_s_14_gnt_data_10 (
    .pad(gnt_data[10]),
    .c2p(core_gnt_data[10])
  );

  sg13g2_IOPadOut30mA u_pad_s_15_gnt_data_11 (
    .pad(gnt_data[11]),
    .c2p(core_gnt_data[11])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s_16_iovss ();

  sg13g2_IOPadOut30mA u_pad_s_17_gnt_data_12 (
    .pad(gnt_data[12]),
    .c2p(core_gnt_data[12])
  );

  sg13g2_IOPadOut30mA u_pad_s_18_gnt_data_13 (
    .pad(gnt_data[13]),
    .c2p(core_gnt_data[13])
  );

  sg13g2_IOPadOut30mA u_pad_s_19_gnt_data_14 (
    .pad(gnt_data[14]),
    .c2p(core_gnt_data[14])
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_s_20_vss ();

  sg13g2_IOPadOut30mA u_pad_s_21_gnt_data_15 (
    .pad(gnt_data[15]),
    .c2p(core_gnt_data[15])
  );

  sg13g2_IOPadOut30mA u_pad_s_22_gnt_valid (
    .pad(gnt_valid),
    .c2p(core_gnt_valid)
  );

  sg13g2_IOPadIn u_pad_s_23_gnt_ready (
    .pad(gnt_ready),
    .p2c(core_gnt_ready)
  );

  // north edge, west to east
  (* keep *)
  sg13g2_IOPadVdd u_pad_n_00_vdd ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_01_iovdd ();

  sg13g2_IOPadIn u_pad_n_02_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_n_03_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  sg13g2_IOPadIn u_pad_n_04_clk_core (
    .pad(clk_core),
    .p2c(core_clk_core)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_n_05_vss ();

  sg13g2_IOPadIn u_pad_n_06_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n_07_iovss ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_n_08_vdd ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n_09_iovdd ();

  // east edge, south to north
  (* keep *)
  sg13g2_IOPadVss u_pad_e_00_vss ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_01_iovss ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_e_02_vdd ();

  sg13g2_IOPadTriOut16mA u_pad_e_03_spi_miso (
    .pad   (spi_miso),
    .c2p   (core_spi_miso),
    .c2p_en(core_spi_miso_oe)
  );

  sg13g2_IOPadIn u_pad_e_04_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  sg13g2_IOPadIn u_pad_e_05_spi_sck (
    .pad(spi_sck),
    .p2c(core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_e_06_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadOut16mA u_pad_e_07_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e_08_iovdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e_09_vss ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e_10_iovss ();

endmodule
