source [file join [file dirname [file normalize [info script]]] own_common.tcl]

# the kit's views at each corner of the specification
set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set mode $::env(OWN_MODE)
set corner $::env(OWN_CORNER)
if {![dict exists $corner_views $corner]} {
  verdict FAIL "no views known for corner $corner"
}

proc corner_libraries {corner} {
  lassign [dict get $::corner_views $corner] cell_corner pad_corner sram_corner
  set kit $::env(OWN_KIT)
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
    $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib]
  foreach lef $::env(MACRO_LEFS) {
    lappend libraries $kit/sg13g2_sram/lib/[file rootname [file tail $lef]]_$sram_corner.lib
  }
  return $libraries
}

proc mode_sdc {top mode} {
  return [expr {$mode eq "func" ? "constraints/$top.sdc" : "constraints/${top}_$mode.sdc"}]
}

# One level alone, or the chip with the core's netlist and parasitics under u_core. Every clock
# is propagated, as after the tree.
proc read_flat {top} {
  set core_netlist $::env(OWN_CORE_NETLIST)
  set netlists [list $core_netlist]
  set spefs {}
  set notes {}
  if {$::env(OWN_PARASITICS) eq "spef"} {
    lappend spefs $::env(OWN_CORE_SPEF)/$::corner.spef [expr {$top eq "agadez_chip" ? "u_core" : ""}]
  } else {
    lappend notes "no parasitics"
  }
  if {$top eq "agadez_chip"} {
    set chip_netlist $::env(OWN_CHIP_NETLIST)
    set netlists [linsert $netlists 0 $chip_netlist]
    if {[string match rtl/* $chip_netlist]} {
      lappend notes "chip from its RTL, no chip wiring"
    } elseif {$::env(OWN_PARASITICS) eq "spef"} {
      lappend spefs $::env(OWN_CHIP_SPEF)/$::corner.spef ""
    }
  }
  set libraries [corner_libraries $::corner]
  set sdc [mode_sdc $top $::mode]
  need {*}$netlists {*}[dict keys $spefs] {*}$libraries $sdc

  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  foreach {spef path} $spefs {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  return [join $notes ", "]
}

# the constraint files that a file sources, itself first, in the order read
proc sourced_files {path} {
  need $path
  set file [open $path]
  set text [read $file]
  close $file
  set files [list $path]
  foreach {line name} [regexp -all -inline -line {^\s*source \[file join \$sdc_dir (\S+)\]} $text] {
    lappend files {*}[sourced_files [file join [file dirname $path] $name]]
  }
  return $files
}

# The core's own exceptions on its instance: those of the parts that hold them which the core's
# file of the same mode sources, read after the chip's constraints with the core's cells and pins
# under u_core.
proc read_core_exceptions {} {
  set parts {}
  foreach path [sourced_files [mode_sdc agadez_core $::mode]] {
    if {[file tail $path] in {core_cells.tcl core_crossings.tcl}} {
      lappend parts $path
    }
  }
  if {$parts eq ""} {
    verdict FAIL "no exception parts sourced by [mode_sdc agadez_core $::mode]"
  }
  set ::sdc_mode $::mode
  set ::sdc_dir constraints
  set ::core_prefix u_core/
  foreach part $parts {
    uplevel #0 [list source $part]
  }
  return $parts
}

proc has_clock {name} {
  return [expr {[llength [get_clocks -quiet $name]] > 0}]
}

# Latency at a clock pin is the earlier of its rising and falling arrivals, which is the tree's
# delay from the source edge whether or not the branch inverts. A pin that the clock does not
# reach after case analysis is another clock's. A pin that more clocks reach has no single latency.
proc clock_latency {pin clock} {
  set names [lsort -unique [lmap found [get_property $pin clocks] {get_name $found}]]
  if {$clock ni $names} {
    return other
  }
  if {[llength $names] > 1} {
    return shared
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    verdict FAIL "no clock arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}
