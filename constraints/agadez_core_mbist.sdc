set sdc_mode mbist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]
source [file join $sdc_dir core_control.tcl]
source [file join $sdc_dir core_link.tcl]
source [file join $sdc_dir core_spi.tcl]
source [file join $sdc_dir core_crossings.tcl]
