source [file join [file dirname [file normalize [info script]]] own_flat.tcl]

set notes [read_flat agadez_chip]
if {![has_clock clk_link]} {
  verdict FAIL "clk_link is no clock in mode $mode"
}

set limit 3.5
set worst -1.0
set worst_pin ""
set sinks [all_registers -clock clk_link -clock_pins]
set shared 0
set counted 0
foreach pin $sinks {
  set arrival [clock_latency $pin clk_link]
  if {$arrival eq "other"} {
    continue
  }
  if {$arrival eq "shared"} {
    incr shared
    continue
  }
  incr counted
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  verdict FAIL "no register on clk_link alone"
}
if {$shared > 0} {
  verdict FAIL "$shared clk_link sinks are reached by other clocks too"
}

set text [format "%.3f ns at %s, %s the %.1f ns limit, %d sinks" $worst $worst_pin \
  [expr {$worst <= $limit ? "within" : "over"}] $limit $counted]
if {$notes ne ""} {
  append text " ($notes)"
}
verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}] $text
