set sdc_mode shift
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.tcl]
source [file join $sdc_dir core_control.tcl]
source [file join $sdc_dir core_scan.tcl]
