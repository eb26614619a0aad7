# The limit comes from the constraints, and a check without one fails, since it would measure
# nothing.
proc finish {status text} {
  set file [open $::env(OWN_VERDICT) w]
  puts $file "$status $text"
  close $file
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

set files [lsort [glob -nocomplain constraints/*.sdc constraints/*.tcl]]
if {[llength $files] == 0} {
  finish FAIL "missing input: constraints/*.sdc"
}

set limits {}
foreach path $files {
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match #* $line] || ![regexp {\mset_max_transition\M} $line]} {
      continue
    }
    if {![regexp -- {-clock_path\M} $line]} {
      continue
    }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> value]} {
      finish FAIL "unparsed line in $path: $line"
    }
    if {[regexp {\[all_clocks\]} $line]} {
      lappend limits [list * $value]
    } elseif {[regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      foreach name $names {
        lappend limits [list $name $value]
      }
    } else {
      finish FAIL "no clock found in $path: $line"
    }
  }
}

if {[llength $limits] == 0} {
  finish FAIL "no clock-path slew limit in the constraints (set_max_transition -clock_path in none of [llength $files] files)"
}
set out [open $::env(OWN_LIMITS) w]
foreach limit $limits {
  puts $out $limit
}
close $out
puts "clock-path slew limits: $limits"
