set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(CORE_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# the slow corner alone, or several: a corner's libraries come from STD_LIB_<CORNER> and MACRO_LIBS_<CORNER>
proc read_views {{corners slow}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  set ::view_corners $corners
}

proc corner_libs {corner} {
  set key [string toupper $corner]
  return [concat $::env(STD_LIB_$key) $::env(MACRO_LIBS_$key)]
}

proc load_stage {stage {corners slow}} {
  read_views $corners
  read_db $::build_dir/$stage.odb
  if {[llength $corners] > 1} {
    read_modes
  } else {
    read_timing_setup
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $stage"
}

# slow corner with 5% on-chip variation
proc read_timing_setup {} {
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# every mode at every corner read, so that repairs see hold in shift mode and at the fast corner
set mode_names {func shift mbist}
proc mode_sdc {mode} {
  if {$mode eq "func"} {
    return $::env(SDC_FILE)
  }
  return "[file rootname $::env(SDC_FILE)]_$mode.sdc"
}

proc read_modes {} {
  foreach mode $::mode_names {
    read_sdc -mode $mode [mode_sdc $mode]
  }
  set ::scene_names {}
  foreach mode $::mode_names {
    foreach corner $::view_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
      lappend ::scene_names ${mode}_$corner
    }
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# after the tree the constraints turn the clocks propagated and move the port budgets with it
proc read_modes_again {} {
  set ::clock_tree_built 1
  foreach mode $::mode_names {
    read_sdc -mode $mode [mode_sdc $mode]
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# the macro inside a memory wrapper, whatever the generate scope is called
proc wrapper_macro {wrapper} {
  if {[info exists ::wrapper_macros($wrapper)]} {
    return $::wrapper_macros($wrapper)
  }
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    if {[regexp "^${wrapper}\[^A-Za-z0-9_\].*u_macro\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "wrapper $wrapper holds [llength $found] macros"
  }
  set ::wrapper_macros($wrapper) [lindex $found 0]
  return [lindex $found 0]
}

# an instance inside a kept module, whichever way the netlist joins the names
proc unit_inst {unit leaf} {
  foreach separator [list "\\/" / .] {
    set inst [[block] findInst $unit$separator$leaf]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc std_cell_area {} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set per_um [[block] getDbUnitsPerMicron]
  return [expr {$area / $per_um / $per_um}]
}

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
