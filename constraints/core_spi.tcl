# spi on spi_sck, mode 0: both ends launch on the falling edge and sample on the rising edge
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set spi_outputs [get_ports {spi_miso spi_miso_oe}]
set_driving_cell -lib_cell sg13g2_buf_4 $spi_inputs
set_load 0.10 $spi_outputs

# The host launches spi_mosi and spi_cs_n on the falling edge, so their delays count from it and the
# part keeps the 10 ns that is left of the half period before its rising edge.
set_input_delay -clock spi_sck -clock_fall -max 40.8 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min -0.2 $spi_inputs

# spi_miso leaves a falling-edge flop, so its check runs over the half period to the next rising edge
set_output_delay -clock spi_sck -max 44.9 $spi_outputs
set_output_delay -clock spi_sck -min 0.0 $spi_outputs

# spi_cs_n to the miso enable
# The enable follows spi_cs_n through one inverter, a feedthrough that no pair of half-period pin
# budgets can hold. The host samples spi_miso only in a read's data phase, at least 32 clocks
# after spi_cs_n falls, and not after spi_cs_n rises, so no sampling edge depends on this path.
# The testbench's SPI host asserts that window on every frame.
set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso_oe]
