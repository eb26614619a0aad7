# descriptor and grant links on clk_link, timed at the pins
set link_inputs [get_ports {dsc_data[*] dsc_valid gnt_ready}]
set link_outputs [get_ports {dsc_ready gnt_data[*] gnt_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 $link_inputs
set_load 8.0 $link_outputs

set_input_delay -clock clk_link -max 13.0 $link_inputs
set_input_delay -clock clk_link -min 2.0 $link_inputs
set_output_delay -clock clk_link -max 8.0 $link_outputs
set_output_delay -clock clk_link -min 0.0 $link_outputs
