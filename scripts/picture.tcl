set build_dir [file normalize $::env(CORE_BUILD)]
set stage $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build_dir/$stage.def

# the small picture of the README: about 500 pixels across the die
if {[info exists ::env(PICTURE_OUT)]} {
  save_image -resolution 4.0 $::env(PICTURE_OUT)
  if {![file exists $::env(PICTURE_OUT)]} {
    error "no picture written"
  }
  exit
}

save_image -resolution 1.0 $build_dir/reports/$stage.png
if {![file exists $build_dir/reports/$stage.png]} {
  error "no picture written"
}

# close-ups of one pin edge for each way a macro is turned
set block [ord::get_db_block]
set per_um [$block getDbUnitsPerMicron]
foreach {wrapper edge} {u_cfg_ram east u_nod0_ram south u_nod1_ram west} {
  foreach inst [$block getInsts] {
    if {[string match "${wrapper}*u_macro" [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $per_um}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $per_um}]
      switch $edge {
        east  {set x [expr {double([$box xMax]) / $per_um}]}
        west  {set x [expr {double([$box xMin]) / $per_um}]}
        south {set y [expr {double([$box yMin]) / $per_um}]}
      }
      save_image -area [list [expr {$x - 30}] [expr {$y - 30}] [expr {$x + 30}] [expr {$y + 30}]] \
        -resolution 0.05 $build_dir/reports/${stage}_${wrapper}_pins.png
    }
  }
}
