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
# The enable follows spi_cs_n through one inverter, and the host samples spi_miso no earlier than
# the first rising edge of a read's data phase, 32 clocks after spi_cs_n falls. The half-period
# budgets of the two pins do not apply to this feedthrough, so it is bounded like an asynchronous
# input instead.
set_max_delay 10.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso_oe]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_ports spi_miso_oe]
