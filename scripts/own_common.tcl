source [file join [file dirname [file normalize [info script]]] .. flow core setup.tcl]

proc verdict {status text} {
  set file [open $::env(OWN_VERDICT) w]
  puts $file "$status $text"
  close $file
  puts "$status $text"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc need {args} {
  foreach path $args {
    if {$path eq "" || ![file exists $path]} {
      verdict FAIL "missing input: $path"
    }
  }
}

proc load_layout {def} {
  need $def
  read_views
  read_def $def
}

# fill and decap are both spacers in the kit's LEF, so decap goes by name
proc cell_kind {master} {
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {![$master isCore]} {
    return other
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match *decap* [$master getName]]} {
    return decap
  }
  if {$type eq "CORE_SPACER"} {
    return fill
  }
  return cell
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc areas_by_kind {} {
  set areas [dict create macro 0.0 tap 0.0 decap 0.0 fill 0.0 cell 0.0 other 0.0]
  set counts [dict create macro 0 tap 0 decap 0 fill 0 cell 0 other 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict set areas $kind [expr {[dict get $areas $kind] + [master_area $master]}]
    dict incr counts $kind
  }
  return [list $areas $counts]
}
