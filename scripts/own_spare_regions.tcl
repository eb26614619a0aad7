source [file join [file dirname [file normalize [info script]]] own_spare_common.tcl]

set database $::env(OWN_CORE_ODB)
need $database
read_views
read_db $database

proc describe {end} {
  switch [lindex $end 0] {
    port {return "port [lindex $end 1]"}
    cell {
      set inst [lindex $end 1]
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    default {return "an undriven net"}
  }
}

set flops [spare_flops]
if {[llength $flops] == 0} {
  verdict FAIL "no spare flop in $database"
}

# the clock path of every spare flop: the gates on it and the port that it starts from
set problems {}
set regions [dict create]
foreach flop $flops {
  set name [$flop getName]
  lassign [trace_back [pin_net $flop CLK]] gates drivers end
  if {$end ne [list port $spare_clock_port]} {
    lappend problems "$name clocked from [describe $end]"
  }
  if {[llength $gates] != 1} {
    set text "$name behind [llength $gates] clock gates"
    if {[llength $gates] > 0} {
      append text " ([join [lmap gate $gates {$gate getName}] {, }])"
    }
    lappend problems $text
  }
  if {[llength $gates] > 0} {
    dict lappend regions [[lindex $gates end] getName] $flop
  }
}

# every regional gate: held shut by a register on a tie-low, test enable from the scan_en tree
set rows {}
dict for {gate_name members} $regions {
  set gate [[block] findInst $gate_name]
  if {[llength $members] == [llength $flops]} {
    lappend problems "one gate, $gate_name, serves all [llength $flops] spare flops"
  }
  set holder -
  lassign [trace_back [pin_net $gate GATE]] - - end
  set driver [expr {[lindex $end 0] eq "cell" ? [lindex $end 1] : "NULL"}]
  if {$driver eq "NULL"} {
    lappend problems "$gate_name GATE from [describe $end]"
  } elseif {[string match *tie* [[$driver getMaster] getName]]} {
    lappend problems "$gate_name GATE held by a constant, [describe $end]"
  } elseif {![is_flop $driver]} {
    lappend problems "$gate_name GATE driven by [describe $end], not a register"
  } else {
    set holder [$driver getName]
    lassign [trace_back [pin_net $driver D]] - - data
    if {[lindex $data 0] ne "cell" || ![is_tie_low [lindex $data 1]]} {
      lappend problems "$gate_name enable $holder loads [describe $data], not a tie-low"
    }
    lassign [trace_back [pin_net $driver CLK]] - - source
    if {$source ne [list port $spare_clock_port]} {
      lappend problems "$gate_name enable $holder clocked from [describe $source]"
    }
  }
  lassign [trace_back [pin_net $gate SCE]] - - test
  if {$test ne [list port $spare_enable_port]} {
    lappend problems "$gate_name SCE from [describe $test]"
  }

  set xs {}
  set ys {}
  foreach flop $members {
    lassign [centre_um $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set clock_net [pin_net $gate CLK]
  lappend rows [list $gate_name [llength $members] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $holder \
    [expr {$clock_net eq "NULL" ? "-" : [$clock_net getName]}]]
}

set report [open [file join $::env(OWN_DIR) spare_regions.txt] w]
puts $report [format "%-24s %6s %32s  %-24s %s" gate flops "flop box (um)" enable "clock net"]
set largest {}
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row gate count x1 y1 x2 y2 holder clock_net
  puts $report [format "%-24s %6d %7.0f %7.0f %7.0f %7.0f  %-24s %s" $gate $count $x1 $y1 $x2 $y2 $holder $clock_net]
  if {$largest eq ""} {
    set largest "$gate with $count"
  }
}
foreach problem $problems {
  puts $report "problem: $problem"
}
close $report

set text [format "%d regional gates for %d spare flops" [dict size $regions] [llength $flops]]
if {$largest ne ""} {
  append text " (largest $largest)"
}
if {[llength $problems] == 0} {
  append text ", each flop behind exactly one gate from $spare_clock_port, each gate held shut by a register\
    on a tie-low with its test enable from $spare_enable_port"
  verdict PASS $text
}
append text [format ", %d %s: %s" [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}] \
  [join [lrange $problems 0 4] "; "]]
if {[llength $problems] > 5} {
  append text "; ..."
}
verdict FAIL $text
