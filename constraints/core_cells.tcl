# exceptions on the core's own cells and pins
# core_prefix is the core's instance path with its trailing /, empty when the core is timed alone
if {![info exists core_prefix]} {
  set core_prefix ""
}

if {$sdc_mode ne "shift"} {
  # The timer does not apply case analysis when it collects the clocks that reach a register, so
  # the clk_core arcs of the clock muxes, which test_mode turns off here, are disabled by name.
  set_disable_timing -from A1 -to X [get_cells ${core_prefix}u_link_clk_mux/u_mux]
  # same for the spi clock mux, which passes spi_sck while test_mode is low
  set_disable_timing -from A1 -to X [get_cells ${core_prefix}u_spi_clk_mux/u_mux]

  # The kit's Liberty has no condition on the scan enable, so the scan data pins keep their checks
  # although scan_en is held at 0 here and no scan data is captured. The check arcs are disabled on
  # the scan flops rather than cut by a false path, which would also remove the bound of the chains'
  # steps between clock domains. Shift mode times these paths.
  set_disable_timing -from CLK -to SCD [get_lib_cells {*/sg13g2_sdfrbpq_1 */sg13g2_sdfrbpq_2}]
}

if {$sdc_mode eq "mbist"} {
  # memory test
  set bist_enable_pin [get_pins ${core_prefix}u_mbist/bist_en\$*/Q]
  # The BIST enable register stays high for the whole memory test, so the functional memory enables
  # are held off as they are in the test, and the macros are timed on their BIST ports.
  set_case_analysis 1 $bist_enable_pin
}
