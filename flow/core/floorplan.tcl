source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_views
read_verilog $build_dir/synth.v
link_design $::env(DESIGN_TOP)
read_timing_setup

# core side from the synthesized area
set cell_area [std_cell_area]
set macro_area 0.0
foreach {wrapper orientation pin_edge} $macro_plan {
  set master [[wrapper_macro $wrapper] getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set side_from_area [expr {sqrt(($macro_area + $growth_after_synthesis * $cell_area) / $core_utilization)}]
if {[info exists ::env(CORE_SIDE_UM)] && $::env(CORE_SIDE_UM) ne ""} {
  set side_wanted $::env(CORE_SIDE_UM)
} elseif {[info exists core_side_frozen]} {
  set side_wanted $core_side_frozen
} else {
  set side_wanted [expr {min($side_from_area, $core_side_limit)}]
}

# The height is a whole number of rows (3.78 um), which keeps the planned utilization within 0.2% of
# the aim, and the width that height rounded down to whole sites (0.48 um), so the two differ by
# under one site.
set side_step $row_height
set core_side [expr {round($side_wanted / $side_step) * $side_step}]
set core_width [expr {floor($core_side / $site_width + 1e-9) * $site_width}]
set planned_utilization [expr {($macro_area + $growth_after_synthesis * $cell_area) / ($core_width * $core_side)}]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: side for %.0f%% %.1f um, wanted %.1f um, core side %.2f um" \
  [expr {100 * $core_utilization}] $side_from_area $side_wanted $core_side]
puts [format "floorplan: planned utilization %.1f%% (cells x %.2f)" \
  [expr {100 * $planned_utilization}] $growth_after_synthesis]

set figures [open $report_dir/floorplan_figures.txt w]
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "macro_area_um2 [format %.1f $macro_area]"
puts $figures "side_from_area_um [format %.2f $side_from_area]"
puts $figures "core_side_um [format %.2f $core_side]"
puts $figures "core_width_um [format %.2f $core_width]"
puts $figures "planned_utilization [format %.4f $planned_utilization]"
close $figures

set die_side [expr {$core_side + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_side}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros, from the north-west, north-east and south-east corners, on the site and row grid
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc place_wrapper {wrapper orientation x y} {
  set inst [wrapper_macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list [expr {$::core_margin + $x}] [expr {$::core_margin + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# core-relative box of a placed wrapper
proc placed {wrapper} {
  set box [[wrapper_macro $wrapper] getBBox]
  return [list [expr {[um [$box xMin]] - $::core_margin}] [expr {[um [$box yMin]] - $::core_margin}] \
    [expr {[um [$box xMax]] - $::core_margin}] [expr {[um [$box yMax]] - $::core_margin}]]
}

proc turned_size {wrapper orientation} {
  set master [[wrapper_macro $wrapper] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {$orientation in {R90 R270}} {
    return [list $height $width]
  }
  return [list $width $height]
}

foreach {wrapper orientation pin_edge} $macro_plan {
  dict set orientation_of $wrapper $orientation
  dict set size_of $wrapper [turned_size $wrapper $orientation]
}

# west band
lassign [dict get $size_of u_cfg_ram] width height
place_wrapper u_cfg_ram R90 $io_strip [snap_down [expr {$core_side - $height}] $row_height]
lassign [dict get $size_of u_crd_ram] width height
set top [expr {[lindex [placed u_cfg_ram] 1] - $macro_gap - $height}]
place_wrapper u_crd_ram R90 $io_strip [snap_down $top $row_height]

# north band
lassign [dict get $size_of u_bkt_ram] width height
place_wrapper u_bkt_ram R0 [snap_down [expr {$core_width - $width}] $site_width] \
  [snap_down [expr {$core_side - $height}] $row_height]
lassign [dict get $size_of u_nod0_ram] width height
set left [expr {[lindex [placed u_bkt_ram] 0] - $macro_gap - $width}]
place_wrapper u_nod0_ram R0 [snap_down $left $site_width] [snap_down [expr {$core_side - $height}] $row_height]

# east band
set bottom $io_strip
foreach wrapper {u_fre_ram u_nxt_ram u_nod1_ram} {
  lassign [dict get $size_of $wrapper] width height
  place_wrapper $wrapper R270 [snap_down [expr {$core_width - $width}] $site_width] [snap_up $bottom $row_height]
  set bottom [expr {[lindex [placed $wrapper] 3] + $macro_gap}]
}

foreach {wrapper orientation pin_edge} $macro_plan {
  lassign [placed $wrapper] x1 y1 x2 y2
  puts [format "floorplan: %-10s %-4s pins %-5s x %7.2f to %7.2f, y %7.2f to %7.2f (core)" \
    $wrapper $orientation $pin_edge $x1 $x2 $y1 $y2]
}

cut_rows -halo_width_x $halo_pin_edge -halo_width_y $halo_pin_edge

# keep-outs: a narrow one at the pin edge, wider ones elsewhere
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_side}]]
proc clip_to_core {x1 y1 x2 y2} {
  lassign $::core_box cx1 cy1 cx2 cy2
  return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}

foreach {wrapper orientation pin_edge} $macro_plan {
  set box [[wrapper_macro $wrapper] getBBox]
  set halo [dict create north $halo_other_edges south $halo_other_edges east $halo_other_edges west $halo_other_edges]
  dict set halo $pin_edge $halo_pin_edge
  create_blockage -region [clip_to_core \
    [expr {[um [$box xMin]] - [dict get $halo west]}] [expr {[um [$box yMin]] - [dict get $halo south]}] \
    [expr {[um [$box xMax]] + [dict get $halo east]}] [expr {[um [$box yMax]] + [dict get $halo north]}]]
}

# channels between neighbouring macros stay free of cells
foreach {lower upper} {u_crd_ram u_cfg_ram u_fre_ram u_nxt_ram u_nxt_ram u_nod1_ram} {
  set low [[wrapper_macro $lower] getBBox]
  set high [[wrapper_macro $upper] getBBox]
  create_blockage -region [list [um [expr {max([$low xMin], [$high xMin])}]] [um [$low yMax]] \
    [um [expr {min([$low xMax], [$high xMax])}]] [um [$high yMin]]]
}
set west [[wrapper_macro u_nod0_ram] getBBox]
set east [[wrapper_macro u_bkt_ram] getBBox]
create_blockage -region [list [um [$west xMax]] [um [expr {max([$west yMin], [$east yMin])}]] \
  [um [$east xMin]] [um [expr {min([$west yMax], [$east yMax])}]]]

# pins: the links run from the south-west corner, the others sit in the gaps between macros
set pin_pitch 20.0
set west_start [expr {$core_margin + $io_strip}]
set west_top [expr {$west_start + $pin_pitch * [llength [dict get $port_edges left]]}]
set south_start [expr {$core_margin + $io_strip}]
set south_end [expr {$south_start + $pin_pitch * [llength [dict get $port_edges bottom]]}]
set north_start [expr {[um [[[wrapper_macro u_cfg_ram] getBBox] xMax]] + $halo_pin_edge}]
set north_end [expr {[um [[[wrapper_macro u_nod0_ram] getBBox] xMin]] - $halo_other_edges}]
set east_start [expr {[um [[[wrapper_macro u_nod1_ram] getBBox] yMax]] + $halo_other_edges}]
set east_end [expr {[um [[[wrapper_macro u_bkt_ram] getBBox] yMin]] - $halo_pin_edge}]
set pin_spans [dict create \
  left   [list $west_start $west_top] \
  bottom [list $south_start $south_end] \
  top    [list $north_start $north_end] \
  right  [list $east_start $east_end]]

foreach {edge ports} $port_edges {
  if {[dict exists $pin_slots $edge]} {
    continue
  }
  lassign [dict get $pin_spans $edge] from to
  puts [format "floorplan: %-6s pins from %.1f to %.1f um" $edge $from $to]
  set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
  set_io_pin_constraint -pin_names $ports -group -order
}

# one window a pin, at the pad pitch where the span allows it, centred on the span and clear of
# the macros' keep-outs at its ends
set pin_edge_clearance 8.0
foreach {edge slots} $pin_slots {
  lassign [dict get $pin_spans $edge] from to
  set from [expr {$from + $pin_edge_clearance}]
  set to [expr {$to - $pin_edge_clearance}]
  set count [llength $slots]
  set pitch [expr {min($pad_pitch, ($to - $from - 2 * $pin_pitch_in_slot) / ($count - 1))}]
  set centre [expr {($from + $to) / 2.0}]
  set index 0
  foreach slot $slots {
    set slot_position [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch}]
    set offset [expr {1 - [llength $slot]}]
    foreach port $slot {
      set position [expr {$slot_position + $offset * $pin_pitch_in_slot}]
      puts [format "floorplan: %-6s pin %-12s at %.1f um" $edge $port $position]
      set_io_pin_constraint -pin_names $port -region $edge:[expr {$position - 3.0}]-[expr {$position + 3.0}]
      incr offset
    }
    incr index
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4

save_stage 1_floorplan
