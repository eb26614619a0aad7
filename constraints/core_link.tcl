# descriptor and grant links on clk_link
set link_inputs [get_ports {dsc_data[*] dsc_valid gnt_ready}]
set link_outputs [get_ports {dsc_ready gnt_data[*] gnt_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 $link_inputs
set_load 0.10 $link_outputs

# the chip's pin budget with the input and output pads taken off
set_input_delay -clock clk_link -max 13.8 $link_inputs
set_input_delay -clock clk_link -min 1.8 $link_inputs
set_output_delay -clock clk_link -max 12.9 $link_outputs
set_output_delay -clock clk_link -min 0.0 $link_outputs
