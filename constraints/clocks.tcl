# clocks
if {$sdc_mode eq "shift"} {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
} else {
  create_clock -name clk_core -period 10.0 [get_ports clk_core]
  create_clock -name clk_link -period 20.0 [get_ports clk_link]
  create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
  set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
  set_clock_uncertainty -setup 0.60 [get_clocks clk_link]
  set_clock_uncertainty -setup 3.00 [get_clocks spi_sck]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk_core clk_link spi_sck}]

# ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fanout limit of the kit
set_max_fanout 8 [current_design]
