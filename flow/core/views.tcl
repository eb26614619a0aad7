source [file join [file dirname [file normalize [info script]]] setup.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# The views take the constraints without set_driving_cell: a driving cell on the clock ports would
# go into every arc of the timing model and hide hold at the chip.
set sdc_copy $view_dir/sdc
file mkdir $sdc_copy
foreach source [glob [file dirname $::env(SDC_FILE)]/*] {
  set input [open $source]
  set text [read $input]
  close $input
  set output [open $sdc_copy/[file tail $source] w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $output
}

read_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $::env(SDC_FILE)]

# one extraction model in the kit's rules, so every corner's SPEF holds the same wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $view_dir/$::env(DESIGN_TOP)_$corner.spef
read_spef $view_dir/$::env(DESIGN_TOP)_$corner.spef
write_timing_model -library_name $::env(DESIGN_TOP)_$corner $view_dir/$::env(DESIGN_TOP)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$::env(DESIGN_TOP).lef
  write_verilog $view_dir/$::env(DESIGN_TOP).v
  write_sdc $view_dir/$::env(DESIGN_TOP).sdc
}
