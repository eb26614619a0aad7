set sdc_mode mbist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]
source [file join $sdc_dir core_control.tcl]
source [file join $sdc_dir core_link.tcl]
source [file join $sdc_dir core_spi.tcl]
source [file join $sdc_dir core_crossings.tcl]

# memory test
set bist_enable_pin [get_pins {u_mbist/bist_en$*/Q}]
# The BIST enable register stays high for the whole memory test, so the functional memory enables
# are held off as they are in the test, and the macros are timed on their BIST ports.
set_case_analysis 1 $bist_enable_pin
