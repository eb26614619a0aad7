source [file join [file dirname [file normalize [info script]]] own_common.tcl]

set layout $::env(OWN_CORE_DEF)
load_layout $layout
lassign [areas_by_kind] areas counts

set core [[block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {[dict get $areas cell] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]

# the target is given to the whole percent, so every value that rounds to it meets it
set target [expr {100.0 * $core_utilization}]
set low [expr {$target - 0.5}]
set high [expr {$target + 0.5}]

set met [expr {$utilization >= $low && $utilization < $high}]
set text [format "%.2f%% utilization, %s %.1f to %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, %s)" \
  $utilization [expr {$met ? "within" : "outside"}] $low $high [dict get $areas cell] [dict get $areas macro] \
  $core_area $layout]
verdict [expr {$met ? "PASS" : "FAIL"}] $text
