source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl
source $flow_dir/core/finish.tcl
source $flow_dir/core/reports.tcl

# the routed core of the base release, read with every mode and both corners
set base_dir $::env(ECO_BASE_DIR)
read_views {slow fast}
read_db $base_dir/final.odb
read_modes
read_modes_again
set_routing_layers -signal Metal2-$top_signal_layer
read_spef $base_dir/final.spef
report_stage_timing metal_eco_start

# patch commands
set used_spares {}
set touched_nets {}
set patch_log {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc patch_net {spec} {
  lassign $spec kind name pin
  switch $kind {
    pin {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return [$iterm getNet]
    }
    net {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name"
      }
      return $net
    }
    new {
      if {[[block] findNet $name] ne "NULL"} {
        error "eco: net $name exists"
      }
      return [odb::dbNet_create [block] $name]
    }
  }
  error "eco: bad net $spec"
}

proc connect_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc nearest_spare {master anchor} {
  lassign [centre [[block] findInst $anchor]] ax ay
  set best NULL
  set best_distance 1e18
  foreach inst [[block] getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] ne $master || [lsearch -exact $::used_spares $inst] >= 0} {
      continue
    }
    if {![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $master"
  }
  return [list $best [um $best_distance]]
}

proc eco_gate {role master anchor pins} {
  lassign [nearest_spare $master $anchor] inst distance
  lappend ::used_spares $inst
  $inst setDoNotTouch 0
  foreach {pin spec} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    connect_pin $iterm [patch_net $spec]
  }
  lappend ::patch_log [format "%-12s %-16s %-14s %7.1f um from %s" $role $master [$inst getName] $distance $anchor]
}

proc eco_rewire {inst_name pin spec} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [patch_net $spec]
  connect_pin [$inst findITerm $pin] $net
  lappend ::patch_log [format "%-12s %s/%s to %s" rewire $inst_name $pin [$net getName]]
}

# No cell moves and none is added: the spares and fill stay where they are.
set placed_before [dict create]
foreach inst [[block] getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

check_spares $report_dir/spares_before.txt
global_route -start_incremental
source $::env(ECO_PATCH)
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/metal_eco_drc.rpt -verbose 1 {*}$::env(DRT_ARGS)

foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    error "eco: $name was added"
  }
  if {[dict get $placed_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco: $name moved or changed"
  }
  dict unset placed_before $name
}
if {[dict size $placed_before] > 0} {
  error "eco: [dict size $placed_before] cells were removed"
}
check_placement -verbose
check_spares $report_dir/spares.txt

set report [open $report_dir/metal_eco.txt w]
puts $report "base $base_dir/final.odb"
puts $report "spares_used [llength $used_spares]"
puts $report [join $patch_log \n]
puts $report "nets_rerouted [llength $touched_nets]"
foreach net $touched_nets {
  puts $report "net [$net getName]"
}
close $report
save_stage 7_metal_eco

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_masters $decap_masters] $build_dir/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage_timing eco
report_clock_trees eco
lassign [register_slack] setup hold
puts [format "eco: metal-only patch: setup %.3f ns, hold %.3f ns" $setup $hold]
