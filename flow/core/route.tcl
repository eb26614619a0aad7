source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl
source $flow_dir/core/finish.tcl
source $flow_dir/core/reports.tcl

load_stage 5_cts {slow fast}
read_modes_again

# Metal2 carries the pin access and crowds first, so it keeps most of its tracks in reserve.
set_routing_layers -signal Metal2-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

# decap goes in before routing, since cells added after it break Metal1 spacing
set decap_fraction [place_decap]
set decap_report [open $report_dir/decap.txt w]
puts $decap_report [format "decap_pct %.2f" [expr {100 * $decap_fraction}]]
close $decap_report

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose {*}$::env(GRT_ARGS)

set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 10
join_spi_channel
check_antennas -report_file $report_dir/route_antennas_global.txt

estimate_parasitics -global_routing
report_stage_timing global_route
lassign [register_slack] setup hold
puts [format "route: registers at global route: setup %.3f ns, hold %.3f ns" $setup $hold]

# Repair only what the global routes show, in one incremental session, so the guides stay current.
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  join_spi_channel
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage_timing global_route_repaired
  lassign [register_slack] setup hold
  puts [format "route: after repair: setup %.3f ns, hold %.3f ns" $setup $hold]
}
if {$setup < -0.2 || $hold < -0.05} {
  error "route: registers miss setup by [format %.3f $setup] or hold by [format %.3f $hold] ns at global route"
}
save_stage 6_grt

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$::env(DRT_ARGS)

place_fill
check_placement -verbose
save_stage 6_route

# parasitics of the routed layout, for the reports and the ECO
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
report_stage_timing route
