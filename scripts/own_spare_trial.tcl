source [file join [file dirname [file normalize [info script]]] own_spare_common.tcl]

# the kit's views of the corner, the sign-off's parasitics of the same corner
set corner $::env(OWN_CORNER)
set views {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast}
if {![dict exists $views $corner]} {
  verdict FAIL "no views known for corner $corner"
}
set database $::env(OWN_CORE_ODB)
set sdc [mode_sdc func]
set parasitics [expr {$::env(OWN_PARASITICS) eq "spef" ? "$::env(OWN_CORE_SPEF)/$corner.spef" : ""}]
need $database $sdc {*}$parasitics
read_views [dict get $views $corner]
read_db $database
if {$parasitics ne ""} {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

proc pin {inst name} {
  return [get_pins [$inst getName]/$name]
}

proc clock_names {inst} {
  return [lsort -unique [lmap clock [get_property [pin $inst CLK] clocks] {get_name $clock}]]
}

set spares [spare_flops]
if {[llength $spares] == 0} {
  verdict FAIL "no spare flop in $database"
}
set problems {}

# regions, and their gates opened as the change that uses a spare would open them
set clock_drivers [dict create]
set gates [dict create]
foreach spare $spares {
  lassign [trace_back [pin_net $spare CLK]] path_gates drivers
  set gate [expr {[llength $path_gates] > 0 ? [[lindex $path_gates end] getName] : "-"}]
  dict set region $spare $gate
  if {$gate ne "-"} {
    dict set gates $gate 1
  }
  foreach driver $drivers {
    dict set clock_drivers $driver 1
  }
}
foreach gate [dict keys $gates] {
  set_case_analysis 1 [get_pins $gate/GATE]
}
foreach spare $spares {
  if {[clock_names $spare] ne $spare_clock_port} {
    lappend problems "[$spare getName] clocked by '[clock_names $spare]'"
  }
}

# Functional registers: flops that are neither spares nor the spare gates' enables, which load a
# tie-low.
set registers {}
foreach inst [[block] getInsts] {
  if {![is_flop $inst] || [is_spare $inst] || [$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  lassign [trace_back [pin_net $inst D]] - - data
  if {[lindex $data 0] eq "cell" && [string match *tie* [[[lindex $data 1] getMaster] getName]]} {
    continue
  }
  set clocks [clock_names $inst]
  if {$clocks ne ""} {
    lappend registers [list $inst {*}[centre_um $inst] $clocks]
  }
}

# the nearest registers on the spare clock, nearest first, and the nearest of any clock
set reserve 8
set candidates [dict create]
set nearest [dict create]
foreach spare $spares {
  lassign [centre_um $spare] x y
  set own {}
  set any {NULL 1e9 ""}
  foreach entry $registers {
    lassign $entry register rx ry clocks
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < [lindex $any 1]} {
      set any [list $register $distance $clocks]
    }
    if {$clocks eq $spare_clock_port} {
      lappend own [list $register $distance]
    }
  }
  if {[llength $own] == 0} {
    verdict FAIL "no $spare_clock_port register for [$spare getName]"
  }
  set own [lrange [lsort -real -index 1 $own] 0 $reserve-1]
  dict set candidates $spare $own
  dict set nearest $spare $any
  foreach entry $own {
    lassign [trace_back [pin_net [lindex $entry 0] CLK]] - drivers
    foreach driver $drivers {
      dict set clock_drivers $driver 1
    }
  }
}

# Every net of the clock paths timed keeps its extracted parasitics. The trial nets alone take
# estimates.
if {$parasitics ne ""} {
  set listing [file join $::env(OWN_DIR) spare_trial_$corner.unannotated]
  report_parasitic_annotation -report_unannotated > $listing
  set file [open $listing]
  set unannotated [dict create]
  foreach line [split [read $file] \n] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  close $file
  foreach driver [dict keys $clock_drivers] {
    if {[dict exists $unannotated [get_full_name [get_pins $driver]]]} {
      lappend problems "no extracted parasitics at $driver"
    }
  }
}

# A slack counts only from a register's own setup or hold check. A path under an exception
# (the synchronizers' first stages, the FIFO stores) gives none.
proc slack {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay]
  if {[llength $ends] == 0 || ![[lindex $ends 0] is_check]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Several spares may share a neighbour, whose D takes one trial driver at a time, so the trial
# runs in batches with one spare for each neighbour. A spare whose trial meets an exception tries
# its next register in another round.
proc trial {spares} {
  set batches {}
  set taken [dict create]
  foreach spare $spares {
    set register [lindex [dict get $::candidates $spare] [dict get $::choice $spare] 0]
    set index [expr {[dict exists $taken $register] ? [dict get $taken $register] : 0}]
    dict set taken $register [expr {$index + 1}]
    if {$index == [llength $batches]} {
      lappend batches {}
    }
    lset batches $index [concat [lindex $batches $index] [list $spare]]
  }
  foreach batch $batches {
    incr ::batch_count
    set undo {}
    foreach spare $batch {
      set register [lindex [dict get $::candidates $spare] [dict get $::choice $spare] 0]
      set spare_d [$spare findITerm D]
      set register_d [$register findITerm D]
      lappend undo [list $spare $spare_d [$spare_d getNet] $register_d [$register_d getNet]]
      $spare_d disconnect
      $spare_d connect [pin_net $register Q]
      set trial [odb::dbNet_create [block] spare_trial_[incr ::trial_count]]
      $register_d disconnect
      $register_d connect $trial
      [$spare findITerm Q] connect $trial
      est::estimate_parasitic_net [get_nets -of_objects [pin $register Q]]
      est::estimate_parasitic_net [get_nets -of_objects [pin $spare Q]]
    }
    foreach spare $batch {
      set register [lindex [dict get $::candidates $spare] [dict get $::choice $spare] 0]
      set row {}
      foreach {from to} [list [pin $register CLK] [pin $spare D] [pin $spare CLK] [pin $register D]] {
        foreach delay {max min} {
          lappend row [slack $from $to $delay]
        }
      }
      lappend row [get_property [pin $spare CLK] arrival_max_rise] [get_property [pin $register CLK] arrival_max_rise]
      dict set ::results $spare $row
    }
    foreach entry $undo {
      lassign $entry spare spare_d spare_net register_d register_net
      set trial [[$spare findITerm Q] getNet]
      [$spare findITerm Q] disconnect
      $register_d disconnect
      odb::dbNet_destroy $trial
      if {$register_net ne "NULL"} {
        $register_d connect $register_net
      }
      $spare_d disconnect
      if {$spare_net ne "NULL"} {
        $spare_d connect $spare_net
      }
    }
  }
}

set choice [dict create]
foreach spare $spares {
  dict set choice $spare 0
}
set results [dict create]
set batch_count 0
set trial_count 0
set pending $spares
while {[llength $pending] > 0} {
  trial $pending
  set again {}
  foreach spare $pending {
    if {"" in [lrange [dict get $results $spare] 0 3] && [dict get $choice $spare] < [llength [dict get $candidates $spare]] - 1} {
      dict incr choice $spare
      lappend again $spare
    }
  }
  set pending $again
}

# table and worst of each check
set table [open [file join $::env(OWN_DIR) spare_trial_$corner.tsv] w]
puts $table [join {spare region neighbour distance_um passed_over in_setup in_hold out_setup out_hold spare_clock_ns
  neighbour_clock_ns nearest nearest_clock nearest_um} \t]
set labels {in_setup in_hold out_setup out_hold}
set worst [dict create]
set missing 0
set negative 0
set elsewhere 0
foreach spare $spares {
  lassign [lindex [dict get $candidates $spare] [dict get $choice $spare]] register distance
  lassign [dict get $nearest $spare] closest closest_distance closest_clocks
  set row [dict get $results $spare]
  set failed 0
  foreach label $labels value [lrange $row 0 3] {
    if {![string is double -strict $value]} {
      incr missing
      set failed 1
      continue
    }
    if {$value < 0} {
      set failed 1
    }
    if {![dict exists $worst $label] || $value < [lindex [dict get $worst $label] 0]} {
      dict set worst $label [list $value [$spare getName]]
    }
  }
  incr negative $failed
  if {$closest_clocks ne $spare_clock_port} {
    incr elsewhere
  }
  set cells {}
  foreach value $row {
    if {[string is double -strict $value]} {
      lappend cells [format %.3f $value]
    } else {
      lappend cells none
    }
  }
  puts $table [join [list [$spare getName] [dict get $region $spare] [$register getName] [format %.1f $distance] \
    [dict get $choice $spare] {*}$cells [$closest getName] [join $closest_clocks ,] [format %.1f $closest_distance]] \t]
}
close $table

set text [format "%d spares in %d batches" [llength $spares] $batch_count]
foreach label $labels {
  if {[dict exists $worst $label]} {
    lassign [dict get $worst $label] value spare
    append text [format ", %s %.3f ns (%s)" [string map {_ " "} $label] $value $spare]
  }
}
if {$elsewhere > 0} {
  append text ", $elsewhere spares nearest a register of another clock"
}
if {$parasitics eq ""} {
  append text " (no parasitics)"
}
if {$missing > 0} {
  lappend problems "$missing checks without a timed path"
}
if {$negative > 0} {
  lappend problems "$negative [expr {$negative == 1 ? "spare" : "spares"}] with a negative or missing slack"
}
if {[llength $problems] == 0} {
  verdict PASS $text
}
append text ", [join [lrange $problems 0 4] {; }]"
if {[llength $problems] > 5} {
  append text "; ..."
}
verdict FAIL $text
