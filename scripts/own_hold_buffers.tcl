source [file join [file dirname [file normalize [info script]]] own_common.tcl]

set layout $::env(OWN_CORE_DEF)
load_layout $layout
lassign [areas_by_kind] areas counts

# the hold repair names every buffer it inserts hold followed by a number
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / [dict get $areas cell]}]
set limit 8.0

set met [expr {$share < $limit}]
set text [format "%.2f%% of cell area in hold buffers, %s the %.1f%% limit (%d buffers, %.0f of %.0f um2, %s)" \
  $share [expr {$met ? "under" : "at or over"}] $limit $hold_count $hold_area [dict get $areas cell] $layout]
verdict [expr {$met ? "PASS" : "FAIL"}] $text
