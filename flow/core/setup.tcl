source [file join [file dirname [file normalize [info script]]] .. lib.tcl]

# outline
set core_utilization 0.53
# The routed core of run r17 held 1.43 times the synthesized cell area (scan, trees, repair, port
# buffers and spares), so the outline is sized for that and not for the first estimate. Release
# 1.2's gated trees grew it from the 1.31 that run r02 measured without gates.
set growth_after_synthesis 1.43
# The specification's limit on the block's area holds the core to release 1.0's outline, which
# stays wherever its utilization keeps within the band of the target.
set core_side_limit 1995.84
set site_name CoreSite
set row_height 3.78
set site_width 0.48
set core_margin 30.24
set manufacturing_grid 0.005

# macros: orientation and the edge that the pins face after turning
set macro_plan {
  u_cfg_ram  R90  east
  u_crd_ram  R90  east
  u_nod0_ram R0   south
  u_bkt_ram  R0   south
  u_nod1_ram R270 west
  u_nxt_ram  R270 west
  u_fre_ram  R270 west
}
set macro_gap 40.0
set io_strip 60.0
set halo_pin_edge 5.0
set halo_other_edges 10.0

# ports by core edge, in pin order from the south-west corner
set port_edges {
  left   {clk_link dsc_data[0] dsc_data[1] dsc_data[2] dsc_data[3] dsc_data[4] dsc_data[5] dsc_data[6]
          dsc_data[7] dsc_data[8] dsc_data[9] dsc_data[10] dsc_data[11] dsc_data[12] dsc_data[13]
          dsc_data[14] dsc_data[15] dsc_valid dsc_ready}
  bottom {gnt_data[0] gnt_data[1] gnt_data[2] gnt_data[3] gnt_data[4] gnt_data[5] gnt_data[6]
          gnt_data[7] gnt_data[8] gnt_data[9] gnt_data[10] gnt_data[11] gnt_data[12] gnt_data[13]
          gnt_data[14] gnt_data[15] gnt_valid gnt_ready}
  top    {test_mode scan_en clk_core rst_n}
  right  {spi_miso_oe spi_miso spi_sck spi_mosi spi_cs_n irq}
}

# The north and east pins are spread in the order of the pads that they face, one pad slot each.
# The link pins stay in two clusters at the link logic in the south-west corner.
set pin_slots {
  top   {test_mode scan_en clk_core rst_n}
  right {{spi_miso_oe spi_miso} spi_sck spi_mosi spi_cs_n irq}
}
set pad_pitch 81.0
set pin_pitch_in_slot 4.2

# the SPI unit and the cells on its ports and clock tree stay in the east channel
set spi_channel_ports {spi_sck spi_cs_n spi_mosi spi_miso spi_miso_oe irq}
set spi_clock_mux u_spi_clk_mux/u_mux
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# The link port registers hang on early leaves of the link tree (0.578 ns from the link clock's mean
# in release 1.2, against 0.600 ns allowed), so the tree stage gives them delay chains up to the mean,
# and hold is repaired after them. 0 leaves the tree's own balance.
set link_port_balance 1

# The base core's leaf buffers are sg13g2_buf_2 or sg13g2_buf_4, sized by their load. Left to
# choose, the builder took sg13g2_buf_8 for 950 of the base's 2,045 leaves, and in development the
# leaves drew 2.58 mW of the core's 12.57 mW on the workload, over the 12.52 mW goal, against 2.15 mW
# with the smaller cells. An empty list leaves the choice to the builder.
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}

# a derivative's own settings, after the base's
if {[info exists ::env(PART)] && $::env(PART) ne "base"} {
  source [file join [file dirname [file normalize [info script]]] part_$::env(PART).tcl]
}

# routing
set signal_layers Metal1-Metal5
set top_signal_layer Metal5

# scan
set scan_chain_count 8
set scan_in_port dsc_data
set scan_out_wrapper u_scan_out_mux
set scan_enable_port scan_en
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
