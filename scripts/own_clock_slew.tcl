source [file join [file dirname [file normalize [info script]]] own_flat.tcl]

need $::env(OWN_LIMITS)
set notes [read_flat agadez_chip]

set limits {}
set stream [open $::env(OWN_LIMITS)]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line clock value
  lappend limits $clock $value
}
close $stream

# every pin that carries a clock: ports, pads, buffers, gates, muxes and register clock pins
set checked 0
set over 0
set worst_margin 1e9
set worst_text ""
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach clock $clocks {
    set name [get_name $clock]
    foreach {limited value} $limits {
      if {![string match $limited $name]} {
        continue
      }
      incr checked
      set margin [expr {$value - $slew}]
      if {$margin < 0} {
        incr over
      }
      if {$margin < $worst_margin} {
        set worst_margin $margin
        set worst_text [format "%.3f ns at %s on %s, limit %.3f ns" $slew [get_full_name $pin] $name $value]
      }
    }
  }
}
if {$checked == 0} {
  verdict FAIL "no clock pin under a limited clock"
}

set text "$worst_text, $over of $checked pins over the clock-path limit"
if {$notes ne ""} {
  append text " ($notes)"
}
verdict [expr {$over == 0 ? "PASS" : "FAIL"}] $text
