# scan shift on clk_core at 40 ns
# Chain i enters on dsc_data[i] and leaves on gnt_data[i]. The other pins get the same budget, since
# the tester drives and strobes every pin on the shift clock.
set shift_inputs [get_ports {dsc_data[*] dsc_valid gnt_ready spi_cs_n spi_mosi}]
set shift_outputs [get_ports {dsc_ready gnt_data[*] gnt_valid spi_miso spi_miso_oe irq}]
set_driving_cell -lib_cell sg13g2_buf_4 $shift_inputs
set_load 0.10 $shift_outputs

set_input_delay -clock clk_core -max 10.8 $shift_inputs
set_input_delay -clock clk_core -min 1.8 $shift_inputs
set_output_delay -clock clk_core -max 14.9 $shift_outputs
set_output_delay -clock clk_core -min 0.0 $shift_outputs
