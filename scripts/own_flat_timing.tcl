source [file join [file dirname [file normalize [info script]]] own_flat.tcl]

set notes [read_flat agadez_chip]
read_core_exceptions

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  verdict FAIL "no slack found (setup '$setup', hold '$hold')"
}
set report_dir [expr {[info exists ::env(OWN_DIR)] ? $::env(OWN_DIR) : "build/own"}]/flat_timing
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/${mode}_${corner}_hold.txt

set text [format "setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  append text ", negative slack"
}
if {$notes ne ""} {
  append text " ($notes)"
}
verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}] $text
