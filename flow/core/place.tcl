source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl

load_stage 3_grid

set_routing_layers -signal Metal2-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set place_density 0.6

# u_spi stays in the east channel at its pins: spi_miso has about 2 ns of its half period for the
# tree, flop and wire, and timing-driven placement alone pulled the unit 1.3 mm west to u_regs.
set south_macro [[wrapper_macro u_nod1_ram] getBBox]
set north_macro [[wrapper_macro u_bkt_ram] getBBox]
set spi_region [odb::dbRegion_create [block] spi_channel]
odb::dbBox_create $spi_region [$south_macro xMin] [expr {[$south_macro yMax] + [dbu $halo_other_edges]}] \
  [[[block] getCoreArea] xMax] [expr {[$north_macro yMin] - [dbu $halo_pin_edge]}]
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
detailed_placement
global_connect
check_placement -verbose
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
