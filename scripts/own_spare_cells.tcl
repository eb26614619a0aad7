source [file join [file dirname [file normalize [info script]]] own_spare_common.tcl]

set layout $::env(OWN_CORE_DEF)
load_layout $layout
lassign [areas_by_kind] areas counts

set spares {}
set flops {}
foreach inst [[block] getInsts] {
  if {[is_spare $inst]} {
    lappend spares $inst
  } elseif {[is_flop $inst]} {
    lappend flops $inst
  }
}
set instances [expr {[dict get $counts cell] + [dict get $counts macro]}]
set share [expr {$instances ? 100.0 * [llength $spares] / $instances : 0.0}]

# groups: spare cells chained within 30 um of each other
set link_um 30.0
set points {}
foreach inst $spares {
  lappend points [centre_um $inst]
}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
  set parent($i) $i
}
proc root {i} {
  while {$::parent($i) != $i} {
    set ::parent($i) $::parent($::parent($i))
    set i $::parent($i)
  }
  return $i
}
set order [lsort -real -index 0 -indices $points]
for {set a 0} {$a < $count} {incr a} {
  set i [lindex $order $a]
  lassign [lindex $points $i] xi yi
  for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
    set j [lindex $order $b]
    lassign [lindex $points $j] xj yj
    if {$xj - $xi > $link_um} {
      break
    }
    if {hypot($xj - $xi, $yj - $yi) <= $link_um} {
      set parent([root $i]) [root $j]
    }
  }
}
set groups [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict lappend groups [root $i] [lindex $points $i]
}
set centres {}
dict for {key members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $members {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] [llength $members]]
}

# distance from every flop to the nearest group
set reach_um 150.0
set worst 0.0
set worst_flop ""
set far 0
set map [open $::env(OWN_MAP_DATA) w]
set core [[block] getCoreArea]
puts $map "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [[block] getInsts] {
  if {[cell_kind [$inst getMaster]] eq "macro"} {
    set box [$inst getBBox]
    puts $map "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
foreach centre $centres {
  puts $map "group $centre"
}
foreach inst $flops {
  lassign [centre_um $inst] x y
  set nearest 1e9
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_flop [$inst getName]
  }
  set covered [expr {$nearest <= $reach_um}]
  if {!$covered} {
    incr far
  }
  puts $map "flop $x $y $covered"
}
close $map

set limit 2.0
set text [format "%.2f%% of instances spare, %s the %.1f%% required (%d of %d, %d groups), " \
  $share [expr {$share >= $limit ? "at least" : "under"}] $limit [llength $spares] $instances [llength $centres]]
if {$far > 0} {
  append text [format "%d of %d flops out of reach (over %.0f um from a group)" $far [llength $flops] $reach_um]
} else {
  append text [format "every one of %d flops within %.0f um of a group" [llength $flops] $reach_um]
}
if {$worst_flop ne "" && [llength $centres] > 0} {
  append text [format ", farthest %.0f um (%s)" $worst $worst_flop]
}
append text ", $layout"
verdict [expr {$share >= $limit && $far == 0 && [llength $flops] > 0 ? "PASS" : "FAIL"}] $text
