source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl

load_stage 3_grid

set_routing_layers -signal Metal2-$top_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set place_density 0.6

# first placement, then chains by location
global_placement -timing_driven -density $place_density
scan_stitch $report_dir/scan_chains.txt
global_connect
global_placement -incremental -timing_driven -density $place_density

# scan_en and test_mode are held by case analysis, and still need their buffer trees
estimate_parasitics -placement
repair_design -case_ports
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

# The scan data pins keep their setup checks in every mode, since the kit's Liberty gives them no
# condition on the scan enable. A second report leaves them out to show the functional paths.
set_false_path -to [get_pins -hierarchical */SCD]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $report_dir/place_timing_functional.txt
set timing_summary [open $report_dir/place_timing_summary.txt a]
puts $timing_summary [format "functional_wns_ns %.3f" [sta::worst_slack -max]]
puts $timing_summary [format "functional_tns_ns %.3f" [sta::total_negative_slack -max]]
close $timing_summary

# congestion from a trial global route, not kept
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
