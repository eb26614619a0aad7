source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl

load_stage 3_grid

set_routing_layers -signal Metal2-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set place_density 0.6

# Each memory wrapper's cells, its output and BIST pipeline registers among them, stay in a band
# along its macro's pin edge. Timing-driven placement alone left some of them several hundred um
# from the macro, and a macro output then drove more than its 64 fF limit at the slow corner.
# The band is six rows deep, or deeper where the wrapper's cells would fill more than 45% of it
# (the single-port form's port multiplexers).
set pin_band_rows 6
set pin_band_fill 0.45
set pin_band_depth {}
foreach {wrapper orientation pin_edge} $macro_plan {
  set box [[wrapper_macro $wrapper] getBBox]
  set length [um [expr {$pin_edge in {south north} ? [$box getDX] : [$box getDY]}]]
  set wrapper_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp "^${wrapper}\[^A-Za-z0-9_\]" [$inst getName]] && [$master getType] ne "BLOCK"} {
      set wrapper_area [expr {$wrapper_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set rows [expr {max($pin_band_rows, int(ceil($wrapper_area / ($pin_band_fill * $length) / $row_height)))}]
  dict set pin_band_depth $wrapper [expr {$rows * $row_height}]
  set near [dbu $halo_pin_edge]
  set far [dbu [expr {$halo_pin_edge + [dict get $pin_band_depth $wrapper]}]]
  switch $pin_edge {
    south {set band [list [$box xMin] [expr {[$box yMin] - $far}] [$box xMax] [expr {[$box yMin] - $near}]]}
    north {set band [list [$box xMin] [expr {[$box yMax] + $near}] [$box xMax] [expr {[$box yMax] + $far}]]}
    east {set band [list [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]]}
    west {set band [list [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]]}
  }
  set region [odb::dbRegion_create [block] ${wrapper}_pin_band]
  odb::dbBox_create $region {*}$band
  set group [odb::dbGroup_create $region ${wrapper}_pin_band]
  foreach inst [[block] getInsts] {
    if {[regexp "^${wrapper}\[^A-Za-z0-9_\]" [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
      $group addInst $inst
    }
  }
  puts [format "place: %d cells of %s (%.0f um2) in a band of %d rows along its %s pin edge" \
    [llength [$group getInsts]] $wrapper $wrapper_area $rows $pin_edge]
}

# u_spi stays in the east channel at its pins: spi_miso has about 2 ns of its half period for the
# tree, flop and wire, and timing-driven placement alone pulled the unit 1.3 mm west to u_regs.
set south_macro [[wrapper_macro u_nod1_ram] getBBox]
set north_macro [[wrapper_macro u_bkt_ram] getBBox]
set spi_region [odb::dbRegion_create [block] spi_channel]
odb::dbBox_create $spi_region [$south_macro xMin] [expr {[$south_macro yMax] + [dbu $halo_other_edges]}] \
  [[[block] getCoreArea] xMax] \
  [expr {[$north_macro yMin] - [dbu [expr {$halo_pin_edge + [dict get $pin_band_depth u_bkt_ram]}]]}]
set spi_group [odb::dbGroup_create $spi_region spi_channel]
foreach inst [[block] getInsts] {
  if {[regexp {^u_spi(_rst|_clk_mux)?[^A-Za-z0-9_]} [$inst getName]]} {
    $spi_group addInst $inst
  }
}
puts "place: [llength [$spi_group getInsts]] cells of u_spi in the east channel"

# first placement, then chains by location
global_placement -timing_driven -density $place_density
scan_stitch $report_dir/scan_chains.txt
global_connect
global_placement -incremental -timing_driven -density $place_density

# scan_en and test_mode are held by case analysis, and still need their buffer trees
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup
join_spi_channel
detailed_placement
global_connect
check_placement -verbose

# The sign-off extracts about a tenth more capacitance than these estimates, so every macro output
# must load its pin with at most 85% of the Liberty limit here. The check runs before the stage is
# saved, so that a miss leaves no database behind for the next stage.
estimate_parasitics -placement
set output_limits [dict create]
foreach lib $::env(MACRO_LIBS_SLOW) {
  set file [open $lib]
  set text [read $file]
  close $file
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> macro_name
  foreach {match bus limit} [regexp -all -inline {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?max_capacitance\s*:\s*([0-9.]+)} $text] {
    dict set output_limits $macro_name/$bus $limit
  }
}
set output_share 0.85
set output_report [open $report_dir/place_macro_outputs.txt w]
puts $output_report [format "%-40s %8s %8s" pin load_ff limit_ff]
set output_misses 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set macro_name [get_property $macro ref_name]
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    set key $macro_name/[regsub {\[\d+\]$} [get_property $pin name] ""]
    if {$net eq "" || ![dict exists $output_limits $key]} {
      continue
    }
    set load [expr {1e15 * [$net capacitance [sta::cmd_corner] max]}]
    set limit [expr {1e3 * [dict get $output_limits $key]}]
    puts $output_report [format "%-40s %8.2f %8.2f" [get_full_name $pin] $load $limit]
    if {$load > $output_share * $limit} {
      puts [format "place: %s loads %.2f fF, over %.0f%% of %.1f fF" [get_full_name $pin] $load \
        [expr {100 * $output_share}] $limit]
      incr output_misses
    }
  }
}
close $output_report
if {$output_misses > 0} {
  error "place: $output_misses macro outputs load their pins over [expr {round(100 * $output_share)}]% of the limit"
}

save_stage 4_place

# reports at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $report_dir/place_timing.txt
set timing_summary [open $report_dir/place_timing_summary.txt w]
puts $timing_summary [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $timing_summary [format "tns_ns %.3f" [sta::total_negative_slack -max]]
close $timing_summary
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt

# congestion from a trial global route, not kept
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
