source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/reports.tcl

# the changed core in every mode at both corners; the released core's are the eco stage's
read_views {slow fast}
read_db $build_dir/final.odb
read_modes
read_modes_again
read_spef $build_dir/final.spef
report_stage_timing change
report_clock_trees change
