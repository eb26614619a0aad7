source [file join [file dirname [file normalize [info script]]] own_common.tcl]

set layout $::env(OWN_CORE_DEF)
load_layout $layout
lassign [areas_by_kind] areas counts

# decap counts in the standard-cell area too, the stricter reading of the target
set standard [expr {[dict get $areas cell] + [dict get $areas decap] + [dict get $areas tap]}]
set share [expr {100.0 * [dict get $areas decap] / $standard}]
set limit 5.0

set met [expr {$share >= $limit}]
set text [format "%.2f%% of standard-cell area in decap, %s the %.1f%% required (%d cells, %.0f of %.0f um2, %s)" \
  $share [expr {$met ? "at least" : "under"}] $limit [dict get $counts decap] [dict get $areas decap] $standard $layout]
verdict [expr {$met ? "PASS" : "FAIL"}] $text
