set spare_pitch 180.0
set spare_pattern {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_1 sg13g2_dfrbpq_1}
set spare_share 0.025
set spare_reach 150.0
set spare_clock_port clk_core
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.06
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc is_filler {inst} {
  return [string match {sg13g2_fill_*} [[$inst getMaster] getName]]
}

proc is_decap {inst} {
  return [string match {sg13g2_decap_*} [[$inst getMaster] getName]]
}

proc is_spare {inst} {
  return [string match {spare_*} [$inst getName]]
}

# a spare is free while no input but the clock has left its tie cell and no output has a net
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL" \
        && ![string match {spare_*_net} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# logic area: no fill, decap or macros
proc logic_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![is_filler $inst] && ![is_decap $inst]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# Spare groups sit on a square grid. A point on a macro or its halo moves just past the nearest
# edge of that keep-out, and the detailed placer then finds the closest legal sites.
proc spare_points {} {
  set core [[block] getCoreArea]
  set x_low [um [$core xMin]]
  set y_low [um [$core yMin]]
  set x_high [um [$core xMax]]
  set y_high [um [$core yMax]]
  set keep_outs {}
  foreach {wrapper orientation pin_edge} $::macro_plan {
    set box [[wrapper_macro $wrapper] getBBox]
    set halo $::halo_other_edges
    lappend keep_outs [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
      [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
  set points {}
  for {set grid_x [expr {$x_low + $::spare_pitch / 2}]} {$grid_x < $x_high} \
      {set grid_x [expr {$grid_x + $::spare_pitch}]} {
    for {set grid_y [expr {$y_low + $::spare_pitch / 2}]} {$grid_y < $y_high} \
        {set grid_y [expr {$grid_y + $::spare_pitch}]} {
      set x $grid_x
      set y $grid_y
      foreach box $keep_outs {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          set moves [list [list [expr {$bx1 - 5}] $y] [list [expr {$bx2 + 5}] $y] \
            [list $x [expr {$by1 - 5}]] [list $x [expr {$by2 + 5}]]]
          set best {}
          set best_distance 1e9
          foreach move $moves {
            lassign $move mx my
            if {$mx < $x_low + 5 || $mx > $x_high - 10 || $my < $y_low + 5 || $my > $y_high - 10} {
              continue
            }
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best $move
            }
          }
          if {$best eq ""} {
            error "spares: no free place near $x $y"
          }
          lassign $best x y
        }
      }
      lappend points [list $x $y]
    }
  }
  return $points
}

# the placement group whose region holds a point, so that spares there may stay inside it
proc group_at {x y} {
  foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

proc tie_net {name master pin location} {
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set group [group_at {*}$location]
  if {$group ne "NULL"} {
    $group addInst $tie
  }
  lassign $location x y
  $tie setLocation [dbu $x] [dbu $y]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_net]
  [$tie findITerm $pin] connect $net
  return $net
}

# Every spare has its own tie cells, so that an ECO frees one spare without touching the others,
# and no tie net exceeds the fanout limit.
proc place_spares {} {
  set points [spare_points]
  set instances 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      incr instances
    }
  }
  set wanted [expr {ceil($::spare_share * $instances)}]
  set repeats [expr {int(ceil($wanted / double([llength $points] * [llength $::spare_pattern])))}]
  set gates {}
  set spare_flops {}
  set group 0
  foreach point $points {
    lassign $point x y
    set index 0
    for {set repeat 0} {$repeat < $repeats} {incr repeat} {
      foreach master_name $::spare_pattern {
        set name spare_${group}_$index
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
        $inst setLocation [dbu [expr {$x + 4 * ($index % 4)}]] [dbu [expr {$y + 3.78 * ($index / 4)}]]
        $inst setPlacementStatus PLACED
        set region_group [group_at $x $y]
        if {$region_group ne "NULL"} {
          $region_group addInst $inst
        }
        set low [tie_net ${name}_lo sg13g2_tielo L_LO [list $x $y]]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK {}
            RESET_B {$iterm connect [tie_net ${name}_hi sg13g2_tiehi L_HI [list $x $y]]}
            default {$iterm connect $low}
          }
        }
        if {![string match *df* $master_name]} {
          lappend gates $name ${name}_lo
        } else {
          lappend spare_flops $inst
        }
        incr index
      }
    }
    incr group
  }
  set_dont_touch $gates
  spare_clock $spare_flops $points
  puts [format "spares: %d groups of %d cells on a %.0f um grid, %d cells for %d instances" \
    $group [expr {$repeats * [llength $::spare_pattern]}] $::spare_pitch \
    [expr {$group * $repeats * [llength $::spare_pattern]}] $instances]
}

# The spare flops hang on one clock gate, which a register loading a tie-low holds shut, so they
# take no clock power. A register rather than the tie drives the gate, because the timer treats a
# gate shut by a constant as no clock and would leave the spares unclocked. An ECO opens the gate by
# joining that register's D to a tie-high, and the spares' branch is balanced with the rest.
proc spare_clock {flops points} {
  set xs 0.0
  set ys 0.0
  foreach point $points {
    lassign $point x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set location [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
  set gate [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_slgcp_1] spare_clock_gate]
  set enable [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_dfrbpq_1] spare_clock_enable]
  foreach inst [list $gate $enable] {
    $inst setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
    $inst setPlacementStatus PLACED
  }
  set clock [port_net $::spare_clock_port]
  [$enable findITerm CLK] connect $clock
  [$enable findITerm D] connect [tie_net spare_clock_enable_lo sg13g2_tielo L_LO $location]
  [$enable findITerm RESET_B] connect [tie_net spare_clock_enable_hi sg13g2_tiehi L_HI $location]
  set enable_net [odb::dbNet_create [block] spare_clock_enable_q]
  [$enable findITerm Q] connect $enable_net
  [$gate findITerm GATE] connect $enable_net
  [$gate findITerm SCE] connect [port_net $::scan_enable_port]
  [$gate findITerm CLK] connect $clock
  set gated [odb::dbNet_create [block] spare_clock]
  [$gate findITerm GCLK] connect $gated
  foreach flop $flops {
    [$flop findITerm CLK] connect $gated
  }
}

# distance from every flop to the nearest spare group, on the legal placement
proc check_spares {report_file} {
  set groups [dict create]
  set spares 0
  set instances 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [is_filler $inst] || [is_decap $inst]} {
      continue
    }
    incr instances
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group] && [spare_free $inst]} {
      incr spares
      dict lappend groups $group [centre $inst]
    }
  }
  set centres {}
  foreach group [dict keys $groups] {
    set xs 0
    set ys 0
    foreach point [dict get $groups $group] {
      lassign $point x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength [dict get $groups $group]]
    lappend centres [list [expr {$xs / $count}] [expr {$ys / $count}]]
  }
  set worst 0.0
  set worst_flop none
  foreach inst [[block] getInsts] {
    if {![string match {sg13g2_*df*} [[$inst getMaster] getName]] || ([is_spare $inst] && [spare_free $inst])} {
      continue
    }
    lassign [centre $inst] fx fy
    set nearest 1e12
    foreach point $centres {
      lassign $point x y
      set nearest [expr {min($nearest, hypot($x - $fx, $y - $fy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_flop [$inst getName]
    }
  }
  set worst [um $worst]
  set report [open $report_file w]
  puts $report [format "spare_groups %d" [dict size $groups]]
  puts $report [format "spare_cells %d" $spares]
  puts $report [format "instances %d" $instances]
  puts $report [format "spare_pct %.2f" [expr {100.0 * $spares / $instances}]]
  puts $report [format "worst_flop_distance_um %.1f" $worst]
  puts $report "worst_flop $worst_flop"
  foreach point $centres {
    lassign $point x y
    puts $report [format "group %.1f %.1f" [um $x] [um $y]]
  }
  close $report
  puts [format "spares: %d cells, %.2f%% of %d instances, farthest flop %.1f um" $spares \
    [expr {100.0 * $spares / $instances}] $instances $worst]
  if {$worst > $::spare_reach} {
    error "spares: $worst_flop is [format %.1f $worst] um from a spare group"
  }
  if {$spares < 0.02 * $instances} {
    error "spares: $spares cells are under 2% of $instances instances"
  }
}

# Decap fills the gaps first and is then thinned evenly, row by row, to its share of the logic area.
# The filler placer must close every gap, so narrow ones take fill cells, which go again at once.
proc place_decap {} {
  filler_placement -prefix DECAP_ [concat $::decap_masters {sg13g2_fill_2 sg13g2_fill_1}]
  set decaps {}
  set decap_area 0.0
  foreach inst [[block] getInsts] {
    if {[is_filler $inst]} {
      odb::dbInst_destroy $inst
    } elseif {[is_decap $inst]} {
      lappend decaps $inst
      set master [$inst getMaster]
      set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set logic_area [logic_cell_area]
  set keep [expr {min(1.0, $::decap_share * $logic_area / $decap_area)}]
  set kept 0.0
  set index 0
  foreach inst $decaps {
    if {floor(($index + 1) * $keep) > floor($index * $keep)} {
      set master [$inst getMaster]
      set kept [expr {$kept + [um [$master getWidth]] * [um [$master getHeight]]}]
    } else {
      odb::dbInst_destroy $inst
    }
    incr index
  }
  global_connect
  puts [format "decap: %.0f um2, %.2f%% of %.0f um2 of logic" $kept [expr {100 * $kept / $logic_area}] $logic_area]
  return [expr {$kept / $logic_area}]
}

proc place_fill {} {
  filler_placement $::fill_masters
  global_connect
}
