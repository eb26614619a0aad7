# test pins
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {test_mode scan_en rst_n}]
if {$sdc_mode eq "shift"} {
  # test_mode selects clk_core at both clock muxes and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
  # scan_en holds every scan flop on its scan input while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  # rst_n stays high while the chains shift, so no reset pin changes under a scan load
  set_case_analysis 1 [get_ports rst_n]
  # clk_link is held low by the tester, since the clock muxes pass clk_core instead
  set_case_analysis 0 [get_ports clk_link]
  # spi_sck is held low by the tester, since the clock muxes pass clk_core instead
  set_case_analysis 0 [get_ports spi_sck]
} else {
  # test_mode is tied low on the board in operation and in memory test
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is tied low on the board in operation and in memory test
  set_case_analysis 0 [get_ports scan_en]
}

# reset
if {$sdc_mode ne "shift"} {
  # rst_n is asynchronous to every clock, and the core retimes its release, so only the wire is bounded
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
  # no hold check on the asynchronous reset input
  set_false_path -hold -from [get_ports rst_n]
}

# interrupt
set_load 8.0 [get_ports irq]
if {$sdc_mode ne "shift"} {
  # irq is a level that the host samples at any time, so the path from its register is bounded, not timed to a clock
  set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
  # no hold check on the asynchronous interrupt output
  set_false_path -hold -to [get_ports irq]
}

# clock trees
# Every pin of a clock path is held to the tightest clock-pin limit of any cell in the part, the
# SRAMs' A_CLK and B_CLK (0.5952 ns in their Liberty at each corner). The core's own constraints
# leave it out, and the chip-level check reads the core's trees flat against this limit.
set_max_transition 0.595 -clock_path [all_clocks]
