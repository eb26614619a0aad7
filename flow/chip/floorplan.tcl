set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib $::env(CHIP_CORE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHIP_NETLIST)
link_design agadez_chip

source $flow_dir/padring.tcl

# die from the core block outward
set block [ord::get_db_block]
set core_master [[ord::get_db] findMaster agadez_core]
set core_width [ord::dbu_to_microns [$core_master getWidth]]
set core_height [ord::dbu_to_microns [$core_master getHeight]]
set channel 60.0
set pad_height 180.0
# a 70 um bond pad and 7 um of exit metal to the pad cell
set bondpad_height 77.0
# keeps the bond pad openings 25 um clear of the seal ring (Pad.dR)
set seal_margin 60.0
set ring_offset [expr {$seal_margin + $bondpad_height}]
set pad_inner [expr {$ring_offset + $pad_height}]
# the core's origin lies on the die's routing grid (0.48 um by 0.42 um), so that its pins sit on
# the die's tracks and the die's wires meet them without a jog
set grid_step 3.36
set core_x [expr {floor(($pad_inner + $channel) / $grid_step) * $grid_step}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_x}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_x [expr {$die_width - $core_x}] [expr {$die_height - $core_x}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# core block
place_inst -name u_core -origin [list $core_x $core_x] -orientation R0 -status FIRM

# pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {^u_core$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $ring_offset

set pad_width 80
set edge_low [expr {int($pad_inner)}]
set edge_high [expr {int($die_width - $pad_inner)}]

# places pads evenly between two positions, on the 1 um pad site grid, with
# room for at least a 1 um filler beside each
proc spread {row insts low high} {
  set count [llength $insts]
  if {$count == 0} {
    return
  }
  set pitch [expr {($high - $low) / $count}]
  if {$pitch < $::pad_width + 1} {
    utl::error CHIP 5 "$count pads with fillers between them do not fit between $low and $high um on $row"
  }
  set start [expr {$low + ($high - $low - $pitch * $count + $pitch - $::pad_width) / 2}]
  foreach inst $insts {
    place_pad -row $row -location $start $inst
    incr start $pitch
  }
}

spread IO_WEST [dict get $edge_pads west] $edge_low $edge_high
spread IO_SOUTH [dict get $edge_pads south] $edge_low $edge_high
spread IO_NORTH [dict get $edge_pads north] $edge_low $edge_high

# the east signal pads face the core's SPI pins, the supply pads share the rest
set spi_low 1e9
set spi_high -1e9
foreach iterm [[$block findInst u_core] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[string match spi_* $name] || $name == "irq"} {
    set box [$iterm getBBox]
    set spi_low [expr {min($spi_low, [ord::dbu_to_microns [$box yMin]])}]
    set spi_high [expr {max($spi_high, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set east [dict get $edge_pads east]
set signal_index {}
set index 0
foreach name [dict get $ring_order east] {
  if {![dict exists $supply_masters $name]} {
    lappend signal_index $index
  }
  incr index
}
set first [lindex $signal_index 0]
set last [lindex $signal_index end]
set group_pitch [expr {$pad_width + 1}]
set group_width [expr {$group_pitch * ($last - $first + 1)}]
set group_low [expr {int(($spi_low + $spi_high) / 2 - $group_width / 2.0)}]
spread IO_EAST [lrange $east 0 [expr {$first - 1}]] $edge_low $group_low
spread IO_EAST [lrange $east $first $last] $group_low [expr {$group_low + $group_width}]
spread IO_EAST [lrange $east [expr {$last + 1}] end] [expr {$group_low + $group_width}] $edge_high

place_corners sg13g2_Corner
place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
connect_by_abutment
place_bondpad -bond agadez_bondpad -offset [list 5.0 -$bondpad_height] [concat {*}[dict values $edge_pads]]
remove_io_rows

# each signal port on the Metal5 strip in its bond pad's exit, on the side
# that faces the pad cell (flow/chip/bondpad.py)
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set die_center [expr {[ord::microns_to_dbu $die_width] / 2}]
set strip_low [ord::microns_to_dbu 71.0]
set strip_high [ord::microns_to_dbu 75.0]
set along_low [ord::microns_to_dbu 5.0]
set along_high [ord::microns_to_dbu 65.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "agadez_bondpad"} {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$box getDX] < [$box getDY]} {
    set rect [list [expr {$x0 + $along_low}] 0 [expr {$x0 + $along_high}] 0]
    if {$y1 < $die_center} {
      lset rect 1 [expr {$y0 + $strip_low}]
      lset rect 3 [expr {$y0 + $strip_high}]
    } else {
      lset rect 1 [expr {$y1 - $strip_high}]
      lset rect 3 [expr {$y1 - $strip_low}]
    }
  } else {
    set rect [list 0 [expr {$y0 + $along_low}] 0 [expr {$y0 + $along_high}]]
    if {$x1 < $die_center} {
      lset rect 0 [expr {$x0 + $strip_low}]
      lset rect 2 [expr {$x0 + $strip_high}]
    } else {
      lset rect 0 [expr {$x1 - $strip_high}]
      lset rect 2 [expr {$x1 - $strip_low}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $metal5 {*}$rect
    $pin setPlacementStatus FIRM
  }
}

# the block covers every row
cut_rows -halo_width_x 2 -halo_width_y 2

# Antenna diodes: the pad's LEF gives its p2c pin no diffusion area, so each
# block input on the west edge gets an sg13g2_antennanp in the channel. The
# rows run from the block edge across both core rings, whose TopMetal1
# segments take their rails.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] != "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core_inst [$block findInst u_core]
set core_box [$core_inst getBBox]
set row_right [expr {[$core_box xMin] - [ord::microns_to_dbu 1.0]}]
set row_sites [expr {[ord::microns_to_dbu 43.0] / $site_width}]
set row_left [expr {$row_right - $row_sites * $site_width}]
set diode_sites [expr {[$diode_master getWidth] / $site_width}]

set inputs {}
foreach iterm [$core_inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" || [$iterm getNet] == "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  if {[$box xMin] == [$core_box xMin]} {
    lappend inputs [list [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
}
if {[llength $inputs] == 0} {
  utl::error CHIP 6 "no block input on the west edge"
}
set inputs [lsort -integer -index 0 $inputs]
set low [expr {[lindex $inputs 0 0] - 2 * $row_height}]
set high [expr {[lindex $inputs end 0] + 2 * $row_height}]
set row_count [expr {($high - $low) / $row_height + 1}]
for {set row 0} {$row < $row_count} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block diode_row_$row $site $row_left [expr {$low + $row * $row_height}] $orient HORIZONTAL \
    $row_sites $site_width
}

# each diode in the row nearest its pin, moving west where the row is taken
set used {}
foreach input $inputs {
  lassign $input center iterm
  set row [expr {int(round(($center - $low - $row_height / 2.0) / $row_height))}]
  set slot 0
  while {[dict exists $used $row,$slot]} {
    incr slot
  }
  dict set used $row,$slot 1
  set name u_antenna_[regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]
  set diode [odb::dbInst_create $block $diode_master $name]
  set x [expr {$row_right - ($slot + 1) * $diode_sites * $site_width}]
  $diode setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $diode setLocation $x [expr {$low + $row * $row_height}]
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect [$iterm getNet]
  # global_connect leaves cells created here unconnected
  foreach supply {VDD VSS} {
    set pin [$diode findITerm $supply]
    $pin connect [$block findNet $supply]
    $pin setSpecial
  }
}
puts "floorplan: [llength $inputs] antenna diodes in $row_count rows west of the block"

global_connect

write_db $::env(CHIP_RESULTS)/1_floorplan.odb
write_def $::env(CHIP_RESULTS)/1_floorplan.def
