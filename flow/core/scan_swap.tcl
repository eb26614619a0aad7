source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl

load_stage 1_floorplan

# before the grid, so the new cells get their supply pins from global_connect
scan_swap

save_stage 2_scan_swap
