read_db $::env(CHIP_RESULTS)/3_route.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set bonds {}
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "agadez_bondpad"} {
    lappend bonds $inst
  } elseif {[string match sg13g2_IOPad* $master]} {
    lappend pads $inst
  }
}

# bonding order: counterclockwise from the west edge's north end, as a
# package numbers its pins from the top left
set rows {}
foreach pad $pads {
  lassign [center $pad] x y
  set best ""
  set best_distance 1e12
  foreach bond $bonds {
    lassign [center $bond] bx by
    set distance [expr {hypot($bx - $x, $by - $y)}]
    if {$distance < $best_distance} {
      set best $bond
      set best_distance $distance
    }
  }
  if {$best == "" || $best_distance > 150} {
    utl::error CHIP 10 "pad [$pad getName] has no bond pad beside it"
  }
  lassign [center $best] bx by
  set signal [[[$best findITerm pad] getNet] getName]
  set nearest [lsort -real -index 1 [list [list west $bx] [list south $by] \
    [list east [expr {$die_x - $bx}]] [list north [expr {$die_y - $by}]]]]
  set edge [lindex $nearest 0 0]
  switch $edge {
    west { set key [expr {1e4 + ($die_y - $by)}] }
    south { set key [expr {2e4 + $bx}] }
    east { set key [expr {3e4 + $by}] }
    north { set key [expr {4e4 + ($die_x - $bx)}] }
  }
  lappend rows [list $key $edge $signal [$pad getName] [[$pad getMaster] getName] $bx $by]
}

set out [open $::env(CHIP_REPORTS)/padlist.txt w]
puts $out "# agadez_chip pad list, written by scripts/padlist.tcl from the routed layout"
puts $out "# die [format %.1f $die_x] x [format %.1f $die_y] um; bond pad centres in um from the die's lower left corner"
puts $out [format "%-4s %-6s %-13s %-24s %-22s %9s %9s" pad edge signal instance cell x y]
set number 0
foreach row [lsort -real -index 0 $rows] {
  lassign $row key edge signal name master bx by
  incr number
  puts $out [format "%-4d %-6s %-13s %-24s %-22s %9.1f %9.1f" $number $edge $signal $name $master $bx $by]
}
close $out

if {$number != 70} {
  utl::error CHIP 11 "the ring holds $number pads, not 70"
}
