set out_dir [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : $env(CORE_BUILD)}]
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $env(SYNTH_THREADS)

# libraries, macros last
read_liberty $env(STD_LIB_SLOW)
foreach lib $env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
set_dont_use -quiet $env(DONT_USE_SYNTH)

# the sign-off's rtl check pairs registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
set_keep_hierarchy -all

foreach file $env(RTL_FILES) {
  read_rtl $file
}
read_rtl -top $env(DESIGN_TOP)
link_design $env(DESIGN_TOP)

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

synthesize -stages $out_dir/synth_stages
write_netlist -flat -paths $out_dir/synth.v

report_design_area
report_checks -path_delay max -group_path_count 10 > $report_dir/synth_timing.txt

# cell counts by unit from the written netlist, buffers and macros left out
set lib_area [dict create]
set lib_macro [dict create]
foreach lib_cell [get_lib_cells */*] {
  set cell_name [get_name $lib_cell]
  dict set lib_area $cell_name [get_property $lib_cell area]
  dict set lib_macro $cell_name [string match RM_IHPSG13_* $cell_name]
}

set units [dict create]
set buffer_count 0
set buffer_area 0.0
set macro_area 0.0
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell_name name]} {
    continue
  }
  if {![dict exists $lib_area $cell_name]} {
    continue
  }
  set area [dict get $lib_area $cell_name]
  if {[dict get $lib_macro $cell_name]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* $cell_name]} {
    incr buffer_count
    set buffer_area [expr {$buffer_area + $area}]
    continue
  }
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0}
  }
  lassign [dict get $units $unit] cells registers unit_area
  incr cells
  if {[string match {sg13g2_*df*} $cell_name]} {
    incr registers
  }
  dict set units $unit [list $cells $registers [expr {$unit_area + $area}]]
}
close $netlist

set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-18s %8s %10s %12s" unit cells registers area_um2]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells registers unit_area
  puts $report [format "%-18s %8d %10d %12.1f" $unit $cells $registers $unit_area]
  incr total_cells $cells
  incr total_registers $registers
  set total_area [expr {$total_area + $unit_area}]
}
puts $report [format "%-18s %8d %10d %12.1f" total $total_cells $total_registers $total_area]
puts $report [format "buffers (left out above): %d cells, %.1f um2" $buffer_count $buffer_area]
puts $report [format "standard cells with buffers: %.1f um2" [expr {$total_area + $buffer_area}]]
puts $report [format "macros: %.1f um2" $macro_area]
close $report
