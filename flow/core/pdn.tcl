source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 2_scan_swap

# supply nets, the macros' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, top straps and a ring in the margin (strap offsets are to their centre lines)
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

proc on_grid {value} {
  return [expr {round($value / $::manufacturing_grid) * $::manufacturing_grid}]
}

# The VDD! stripes of the narrow band along a macro's pin edge (38.8 um at y 0 in the LEF) meet
# the array's VDD! stripes only inside the macro, so each band gets a VDD strap of its own.
proc vdd_band {inst} {
  set master [$inst getMaster]
  set band_top 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne "VDD!"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0 && [$box yMax] < [$master getHeight] / 2} {
          set band_top [expr {max($band_top, [$box yMax])}]
        }
      }
    }
  }
  if {$band_top == 0} {
    error "no VDD! band in [$master getName]"
  }
  return [um $band_top]
}

set core_x [um [[[block] getCoreArea] xMin]]
set core_x_end [um [[[block] getCoreArea] xMax]]

# the core's straps run on over the turned macros, where their stacked vias meet the stripes
set band_straps {}
foreach {wrapper orientation pin_edge} $macro_plan {
  if {$orientation eq "R0"} {
    continue
  }
  set inst [wrapper_macro $wrapper]
  set box [$inst getBBox]
  set band [vdd_band $inst]
  if {$pin_edge eq "west"} {
    set band_low [um [$box xMin]]
  } else {
    set band_low [expr {[um [$box xMax]] - $band}]
  }
  set band_high [expr {$band_low + $band}]

  # a VDD strap inside the band, unless one of the regular ones is there
  set free_low $band_low
  set free_high $band_high
  set covered 0
  set net VDD
  for {set strap [expr {$core_x + $strap_offset}]} {$strap < $core_x_end} \
      {set strap [expr {$strap + $strap_pitch / 2}]} {
    set strap_low [expr {$strap - $strap_width / 2}]
    set strap_high [expr {$strap + $strap_width / 2}]
    if {$strap_high > $band_low && $strap_low < $band_high} {
      if {$net eq "VDD" && $strap_low >= $band_low && $strap_high <= $band_high} {
        set covered 1
      } elseif {$strap_low - $band_low > $band_high - $strap_high} {
        set free_high [expr {min($free_high, $strap_low)}]
      } else {
        set free_low [expr {max($free_low, $strap_high)}]
      }
    }
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  }
  set centre [on_grid [expr {($free_low + $free_high) / 2}]]
  puts [format "grid: %s VDD! band x %.2f to %.2f, %s" $wrapper $band_low $band_high \
    [expr {$covered ? "a core strap lies inside" : "own strap at $centre"}]]
  if {!$covered && $centre ni $band_straps} {
    lappend band_straps $centre
  }
}
foreach centre $band_straps {
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -nets VDD \
    -offset [on_grid [expr {$centre - $core_x}]] -number_of_straps 1 -extend_to_core_ring
}

# macro grids
set macro_strap_width 4.0
set macro_strap_pitch 40.0
foreach {wrapper orientation pin_edge} $macro_plan {
  set inst [wrapper_macro $wrapper]
  set grid macro_$wrapper
  define_pdn_grid -macro -name $grid -instances [list "^${wrapper}.*u_macro\$"] \
    -voltage_domains CORE -starts_with POWER
  if {$orientation eq "R0"} {
    # as drawn: Metal5 straps cross the upright stripes, the first VDD one in the band
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
      -offset [on_grid [expr {[vdd_band $inst] / 2}]]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  } else {
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
  }
}

pdngen

save_stage 3_grid
