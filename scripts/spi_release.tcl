source [file join [file dirname [file normalize [info script]]] own_flat.tcl]

# spi_miso released after spi_cs_n rises, across the pad, the core and the output pad's enable
read_flat agadez_chip
unset_path_exceptions -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set report_dir [expr {[info exists ::env(OWN_DIR)] ? $::env(OWN_DIR) : "build/own"}]/spi_release
file mkdir $report_dir
set report $report_dir/${mode}_${corner}.txt
report_checks -unconstrained -rise_from [get_ports spi_cs_n] -to [get_ports spi_miso] -path_delay max \
  -fields {slew cap} -digits 3 > $report

set file [open $report]
set text [read $file]
close $file
if {![regexp {(\S+)\s+\S+ input external delay} $text -> start] ||
    ![regexp {(\S+)\s+data arrival time} $text -> arrival]} {
  verdict FAIL "no path from spi_cs_n to spi_miso in $report"
}
verdict PASS [format "spi_cs_n rise at the pin to spi_miso released %.3f ns" [expr {$arrival - $start}]]
