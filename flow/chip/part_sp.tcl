# Agadez-TM SP: the west row's first IOVDD pad, between dsc_data[2] and dsc_data[3], goes to the
# south end of the east row. With 25 pads the west row would want a die of 2 x 317 + 25 x 81 =
# 2,659 um and set it; with 24 the block does. Each core rail keeps six pads, the signal pads keep
# their edges and order, and of the two west IOVDD pads this one renumbers the fewest pads (29).
dict set ring_order west {
  clk_link VDD dsc_data[0] dsc_data[1] dsc_data[2]
  dsc_data[3] dsc_data[4] dsc_data[5] VSS
  dsc_data[6] dsc_data[7] dsc_data[8] IOVSS
  dsc_data[9] dsc_data[10] dsc_data[11] VDD
  dsc_data[12] dsc_data[13] dsc_data[14] IOVDD
  dsc_data[15] dsc_valid dsc_ready
}
dict set ring_order east {
  IOVDD VSS IOVSS VDD
  spi_miso spi_sck spi_mosi spi_cs_n irq
  IOVDD VSS IOVSS
}
