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

# Cells that the tools add on the SPI ports and on the SPI clock tree join the unit's channel
# group. The legalizer keeps cells outside a group out of its region, which put the port buffers
# and the tree's buffers on the channel's far edge, 400 um from the pins that they serve.
proc join_spi_channel {} {
  set group [[block] findGroup spi_channel]
  if {$group eq "NULL"} {
    return 0
  }
  set nets {}
  foreach port $::spi_channel_ports {
    set bterm [[block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set mux [unit_inst [lindex [split $::spi_clock_mux /] 0] [lindex [split $::spi_clock_mux /] 1]]
  set tree {}
  if {$mux ne "NULL"} {
    set tree [list [[$mux findITerm X] getNet]]
  }
  set joined 0
  set seen [dict create]
  while {[llength $tree] > 0} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output ne "NULL"} {
        lappend tree [$output getNet]
      }
    }
  }
  set added {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|antennanp)} $master]} {
        continue
      }
      $group addInst $inst
      lappend added $inst
    }
  }

  # The tools left these cells where cells outside the group may stand, so each is moved to the
  # middle of the pins that it connects, the tree's leaves before their drivers, and then legalized.
  set region_box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [lreverse $added] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set x [expr {max([$region_box xMin], min($x, [$region_box xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$region_box yMin], min($y, [$region_box yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "spi channel: [llength $added] cells joined"
  return [llength $added]
}
