source [file join [file dirname [file normalize [info script]]] own_flat.tcl]

set notes [read_flat agadez_chip]

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# registers at the ends of the link ports' paths
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports {dsc_data[*] dsc_valid gnt_ready}] -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [instance_of $pin] 1
  }
}
foreach pin [get_fanin -to [get_ports {dsc_ready gnt_data[*] gnt_valid}] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_registers [instance_of $pin] 1
  }
}

# each register's offset from the mean arrival of its clock
set results {}
set status PASS
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  # The core holds macros, so the wider of the sign-off's two skew rules applies. Release 1.3 and
  # Agadez-TM SP 1.1 hold the link port registers to half of it.
  set limit [expr {max(0.03 * $period, 0.5)}]
  set bar [expr {$name eq "clk_link" ? $limit / 2 : $limit}]
  set arrivals [dict create]
  set shared 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [clock_latency $pin $name]
    if {$arrival eq "other"} {
      continue
    }
    if {$arrival eq "shared"} {
      if {[dict exists $port_registers [file dirname [get_full_name $pin]]]} {
        verdict FAIL "port register pin [get_full_name $pin] is reached by several clocks"
      }
      incr shared
    } else {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst -1.0
  set worst_pin ""
  set at_ports 0
  dict for {pin arrival} $arrivals {
    if {![dict exists $port_registers [file dirname $pin]]} {
      continue
    }
    incr at_ports
    set offset [expr {abs($arrival - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin $pin
    }
  }
  if {$at_ports == 0} {
    continue
  }
  if {$worst > $bar} {
    set status FAIL
  }
  set result [format "%s %.3f ns off the mean %.3f ns at %s, %s the %.3f ns %s, %d port registers" \
    $name $worst $mean $worst_pin [expr {$worst <= $bar ? "within" : "over"}] $bar \
    [expr {$bar < $limit ? [format "target (half the %.3f ns limit)" $limit] : "limit"}] $at_ports]
  if {$shared > 0} {
    append result ", $shared pins shared with other clocks left out"
  }
  lappend results $result
}
if {[llength $results] == 0} {
  verdict FAIL "no register at the link ports"
}

set text [join $results ", "]
if {$notes ne ""} {
  append text " ($notes)"
}
verdict $status $text
