set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]
source [file join $sdc_dir chip_control.tcl]
source [file join $sdc_dir chip_link.tcl]
source [file join $sdc_dir chip_spi.tcl]
