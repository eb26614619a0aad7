read_db $::env(CHIP_RESULTS)/1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core_box [[$block findInst u_core] getBBox]
set core_ymin [ord::dbu_to_microns [$core_box yMin]]
set core_ymax [ord::dbu_to_microns [$core_box yMax]]
set area [$block getCoreArea]
set area_xmin [ord::dbu_to_microns [$area xMin]]
set area_ymin [ord::dbu_to_microns [$area yMin]]
set area_xmax [ord::dbu_to_microns [$area xMax]]
set area_ymax [ord::dbu_to_microns [$area yMax]]

# ring: VSS inside, VDD outside, so a VDD strap from a pad never crosses VSS
set ring_offset 8.0
set ring_width 15.0
set ring_spacing 6.0
set vss_ring_inner $ring_offset
set vdd_ring_inner [expr {$ring_offset + $ring_width + $ring_spacing}]

# depth counts from the pad's inner edge towards the block
proc box_of {edge depth_low depth_high along_low along_high} {
  set inner $::pad_inner($edge)
  switch $edge {
    west { return [list [expr {$inner + $depth_low}] $along_low [expr {$inner + $depth_high}] $along_high] }
    east { return [list [expr {$inner - $depth_high}] $along_low [expr {$inner - $depth_low}] $along_high] }
    south { return [list $along_low [expr {$inner + $depth_low}] $along_high [expr {$inner + $depth_high}]] }
    north { return [list $along_low [expr {$inner - $depth_high}] $along_high [expr {$inner - $depth_low}]] }
  }
}

proc dbu_box {box} {
  return [lmap value $box {ord::microns_to_dbu $value}]
}

# single TopVia2 cuts on their 1.96 um pitch, as the technology's via rule spaces them
proc via_array {swire box} {
  set via [$::tech findVia TopVia2EWNS]
  lassign $box x0 y0 x1 y1
  for {set x [expr {$x0 + 1.5}]} {$x <= $x1 - 1.5} {set x [expr {$x + 1.96}]} {
    for {set y [expr {$y0 + 1.5}]} {$y <= $y1 - 1.5} {set y [expr {$y + 1.96}]} {
      odb::dbSBox_create $swire $via [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] STRIPE
    }
  }
}

# straps from the twelve core supply pads to the ring; pdngen's own pad
# connection misses the TopMetal2 pin of sg13g2_IOPadVdd
set pad_straps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "sg13g2_IOPadVdd"} {
    set net VDD
  } elseif {$master == "sg13g2_IOPadVss"} {
    set net VSS
  } else {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
  if {$x1 <= $area_xmin} {
    lassign [list west $x1 [expr {$area_xmin - $x1}] $y0] edge inner gap along_low
  } elseif {$x0 >= $area_xmax} {
    lassign [list east $x0 [expr {$x0 - $area_xmax}] $y0] edge inner gap along_low
  } elseif {$y1 <= $area_ymin} {
    lassign [list south $y1 [expr {$area_ymin - $y1}] $x0] edge inner gap along_low
  } else {
    lassign [list north $y0 [expr {$y0 - $area_ymax}] $x0] edge inner gap along_low
  }
  set pad_inner($edge) $inner
  set vdd_ring [list [expr {$gap - $vdd_ring_inner - $ring_width}] [expr {$gap - $vdd_ring_inner}]]
  set vss_ring [list [expr {$gap - $vss_ring_inner - $ring_width}] [expr {$gap - $vss_ring_inner}]]
  set upright [expr {$edge == "west" || $edge == "east"}]

  # two straps of 28 um with 9 um between them, since a line wider than
  # 30 um would need slits (Slt.c)
  foreach {part_low part_high} {7.5 35.5 44.5 72.5} {
    set low [expr {$along_low + $part_low}]
    set high [expr {$along_low + $part_high}]

    # VDD lands on the pad's TopMetal2 pin, 23.5 to 38.5 um deep in the pad;
    # VSS on the pad's innermost rail (TopMetal1, 2 to 20 um deep) and crosses
    # the VDD ring on the layer that the ring does not use on that edge
    set vias {}
    if {$net == "VDD"} {
      set layer TopMetal2
      set strap [box_of $edge -38.5 [lindex $vdd_ring 1] $low $high]
      if {$upright} {
        lappend vias [box_of $edge {*}$vdd_ring $low $high]
      }
    } elseif {$upright} {
      set layer TopMetal2
      set strap [box_of $edge -20.0 [lindex $vss_ring 1] $low $high]
      lappend vias [box_of $edge -20.0 -2.0 $low $high]
      lappend vias [box_of $edge {*}$vss_ring $low $high]
    } else {
      set layer TopMetal1
      set strap [box_of $edge -20.0 [lindex $vss_ring 1] $low $high]
      lappend vias [box_of $edge {*}$vss_ring $low $high]
    }
    lappend pad_straps [list $net $layer $strap $vias $upright]
  }
}

# keep the block straps clear of the west and east pad straps, which share TopMetal2
set keepouts {}
foreach pad_strap $pad_straps {
  lassign $pad_strap net layer strap vias upright
  if {$upright} {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer TopMetal2] {*}[dbu_box $strap]]
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} -starts_with GROUND \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

# straps across the block, a VDD and VSS pair every 100 um
set strap_width 10.0
set strap_pitch 100.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_margin 20.0
set strap_count [expr {int(($core_ymax - $core_ymin - 2 * $strap_margin - $strap_pitch / 2) / $strap_pitch) + 1}]
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$core_ymin + $strap_margin - $area_ymin}] \
  -number_of_straps $strap_count -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# rails of the diode rows, tied to the rings' TopMetal1 segments that they cross
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}

# the block's own TopMetal1 pins take vias from the straps above them
define_pdn_grid -name block -macro -instances u_core -grid_over_pg_pins
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
foreach pad_strap $pad_straps {
  lassign $pad_strap net layer strap vias
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] {*}[dbu_box $strap] STRIPE
  foreach via $vias {
    via_array $swire $via
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(CHIP_RESULTS)/2_pdn.odb
write_def $::env(CHIP_RESULTS)/2_pdn.def
