source [file join [file dirname [file normalize [info script]]] .. flow core setup.tcl]
source $flow_dir/core/scan.tcl

set failures 0
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]
set stage_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : $build_dir}]
set tolerance 0.01

proc pass {message} {
  puts "pass: $message"
}

# constraints that match nothing: count empty queries while the SDC is read
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_views
read_db $stage_dir/$stage.odb
read_timing_setup
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename original_$query $query
}
if {[llength $empty_queries] > 0} {
  fail "[llength $empty_queries] constraint queries match nothing, such as: [lindex $empty_queries 0]"
  foreach query $empty_queries {
    puts "  $query"
  }
} else {
  pass "every constraint query matches"
}

# unconstrained endpoints
set setup_report $report_dir/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set report [open $setup_report]
set setup_text [string trim [read $report]]
close $report
if {$setup_text ne ""} {
  fail "check_setup reports gaps, see $setup_report: [lindex [split $setup_text \n] 0]"
} else {
  pass "no unconstrained endpoint, unclocked register or loop"
}

# outline
set core [[block] getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set figures [dict create]
set figure_file [open $report_dir/floorplan_figures.txt]
while {[gets $figure_file line] >= 0} {
  dict set figures {*}$line
}
close $figure_file
if {abs($core_width - $core_height) > $row_height} {
  fail [format "core is %.2f by %.2f um, not square" $core_width $core_height]
} else {
  pass [format "core %.2f by %.2f um" $core_width $core_height]
}
set planned [dict get $figures planned_utilization]
if {abs($planned - $core_utilization) > $tolerance} {
  fail [format "planned utilization %.1f%%, target %.0f%%" [expr {100 * $planned}] [expr {100 * $core_utilization}]]
} else {
  pass [format "planned utilization %.1f%% (cells x %.2f and macros)" [expr {100 * $planned}] $growth_after_synthesis]
}
set placed [expr {([std_cell_area] + [dict get $figures macro_area_um2]) / ($core_width * $core_height)}]
if {$placed > $core_utilization + $tolerance} {
  fail [format "placed utilization %.1f%% is over the target" [expr {100 * $placed}]]
} else {
  pass [format "placed utilization %.1f%%, before the clock tree" [expr {100 * $placed}]]
}

# macros: orientation, pin edge, grid, spacing
set grid_dbu [dbu $manufacturing_grid]
set boxes {}
foreach {wrapper orientation pin_edge} $macro_plan {
  set inst [wrapper_macro $wrapper]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$wrapper is [$inst getOrient], planned $orientation"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "$wrapper is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid_dbu || $y % $grid_dbu} {
    fail "$wrapper is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$wrapper leaves the core"
  }

  # the edge that the signal pins lie on, from the pins as placed
  set sums [dict create north 0 south 0 east 0 west 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set distances [dict create \
      south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}] \
      west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sums $nearest
  }
  set found [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
  if {$found ne $pin_edge || [dict get $sums $found] == 0} {
    fail "$wrapper pins face $found ($sums), planned $pin_edge"
  } else {
    pass "$wrapper $orientation, [dict get $sums $found] signal pins on its $found edge"
  }
  lappend boxes $wrapper $box
}
set gap_dbu [dbu $macro_gap]
foreach {first first_box} $boxes {
  foreach {second second_box} $boxes {
    if {$first >= $second} {
      continue
    }
    set dx [expr {max([$first_box xMin] - [$second_box xMax], [$second_box xMin] - [$first_box xMax])}]
    set dy [expr {max([$first_box yMin] - [$second_box yMax], [$second_box yMin] - [$first_box yMax])}]
    if {max($dx, $dy) < $gap_dbu - $grid_dbu} {
      fail [format "%s and %s stand %.2f um apart" $first $second [um [expr {max($dx, $dy)}]]]
    }
  }
}

# keep-outs: no cell in a halo or a blocked channel
set keep_outs {}
foreach {wrapper orientation pin_edge} $macro_plan {
  set box [[wrapper_macro $wrapper] getBBox]
  set halo [dict create north $halo_other_edges south $halo_other_edges east $halo_other_edges west $halo_other_edges]
  dict set halo $pin_edge $halo_pin_edge
  lappend keep_outs "halo of $wrapper" [list \
    [expr {[$box xMin] - [dbu [dict get $halo west]]}] [expr {[$box yMin] - [dbu [dict get $halo south]]}] \
    [expr {[$box xMax] + [dbu [dict get $halo east]]}] [expr {[$box yMax] + [dbu [dict get $halo north]]}]]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs "blockage" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach {what area} $keep_outs {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies in the $what"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells lie in keep-outs"
} else {
  pass "no cell in a halo or blocked channel ([llength [[block] getBlockages]] blockages)"
}

# the channel under the east half of u_bkt_ram stays open
set bkt [[wrapper_macro u_bkt_ram] getBBox]
set nod1 [[wrapper_macro u_nod1_ram] getBBox]
set channel [list [expr {([$bkt xMin] + [$bkt xMax]) / 2}] [expr {[$nod1 yMax] + [dbu $halo_other_edges]}] \
  [$bkt xMax] [expr {[$bkt yMin] - [dbu $halo_pin_edge]}]]
lassign $channel x1 y1 x2 y2
set closed 0
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
    incr closed
  }
}
if {$y2 - $y1 < [dbu $macro_gap] || $closed} {
  fail [format "channel under u_bkt_ram is %.1f um high with %d blockages" [um [expr {$y2 - $y1}]] $closed]
} else {
  pass [format "channel under the east half of u_bkt_ram open, %.1f um high" [um [expr {$y2 - $y1}]]]
}

# pins by edge and layer
set die [[block] getDieArea]
foreach {edge ports} $port_edges {
  foreach port $ports {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no port $port"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      fail "$port has [llength $pins] pins"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set side [dict get {left west right east top north bottom south} $edge]
    switch $side {
      west  {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      east  {set on_edge [expr {[$box xMax] == [$die xMax]}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
    }
    set wanted [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {!$on_edge || $layer ne $wanted} {
      fail "$port is not on the $side edge on $wanted"
    }
  }
}
if {[llength [[block] getBTerms]] > 0} {
  pass "ports on the planned edges and layers"
}

# routing layers
set max_layer [[block] getMaxRoutingLayer]
set top_level [[[ord::get_db] getTech] findLayer $top_signal_layer]
if {$max_layer > [$top_level getRoutingLevel]} {
  fail "signals may route above $top_signal_layer (level $max_layer)"
} else {
  pass "signal layers end at [[[[ord::get_db] getTech] findRoutingLayer $max_layer] getName]"
}

# placement and supply
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  pass "placement legal"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  } else {
    pass "grid $net connected"
  }
}
set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins on no net"
}

# scan chains
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set mux [unit_inst $scan_out_wrapper u_mux_$chain]
  if {$mux eq "NULL"} {
    fail "no scan-out mux $chain"
    continue
  }
  set start [port_net "$scan_in_port\[$chain\]"]

  # walk back from the scan-out mux to the scan-in port
  set net [pin_net $mux A1]
  set length 0
  set after NULL
  set clean 1
  while {$net ne $start} {
    if {$net eq "NULL"} {
      fail "chain $chain is open"
      set clean 0
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      fail "chain $chain breaks at net [$net getName]"
      set clean 0
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [master_of $inst]] || [string match sg13g2_inv_* [master_of $inst]]} {
      set net [pin_net $inst A]
      continue
    }
    if {[master_of $inst] eq $lockup_master} {
      set net [pin_net $inst D]
      set after $inst
      continue
    }
    if {![is_scan_flop $inst]} {
      fail "chain $chain passes [$inst getName] ([master_of $inst])"
      set clean 0
      break
    }
    if {$length == 0 && [is_first_stage $inst]} {
      fail "chain $chain ends on the first stage [$inst getName]"
    }
    if {[dict exists $chained $inst]} {
      fail "[$inst getName] is in two chains"
    }
    dict set chained $inst $chain
    if {$after ne "NULL" && [is_scan_flop $after]} {
      set from [clock_branch $inst]
      set to [clock_branch $after]
      if {[lindex $from 0] ne [lindex $to 0] && !([lindex $from 1] % 2 == 1 && [lindex $to 1] % 2 == 0)} {
        fail "chain $chain crosses from [lindex $from 0] to [lindex $to 0] without a lockup latch"
      }
    }
    incr length
    set after $inst
    set net [pin_net $inst SCD]
  }
  if {$clean} {
    lappend lengths $length
  }
}
set flops 0
set unchained 0
set enable_faults 0
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr flops
  if {![dict exists $chained $inst]} {
    incr unchained
  }
  set net [pin_net $inst SCE]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      break
    }
    set master [master_of [$driver getInst]]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      set net NULL
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  if {$net eq "NULL" || [[net_driver $net] getName] ne $scan_enable_port || $inversions % 2} {
    incr enable_faults
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}
if {$enable_faults} {
  fail "$enable_faults scan flops are not driven from $scan_enable_port through buffers"
}
if {[llength $lengths] == $scan_chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chains of $shortest to $longest flops are not balanced"
  } else {
    pass "$scan_chain_count chains of $shortest to $longest flops, $flops scan flops in all"
  }
}

# clock gates: test enable from scan_en, and no synchronizer stage or FIFO pointer behind a gate
proc scan_enable_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      break
    }
    set master [master_of [$driver getInst]]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return NULL
    }
    set net [pin_net [$driver getInst] A]
  }
  if {$net eq "NULL" || $inversions % 2} {
    return NULL
  }
  return [[net_driver $net] getName]
}

proc clock_gate_of {flop} {
  set net [pin_net $flop CLK]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return ""
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match sg13g2_*lgcp_* $master]} {
      return [$inst getName]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

set gates 0
set gate_enable_faults 0
foreach inst [[block] getInsts] {
  if {![string match sg13g2_*lgcp_* [master_of $inst]]} {
    continue
  }
  incr gates
  if {[string match sg13g2_lgcp_* [master_of $inst]] || [scan_enable_source [pin_net $inst SCE]] ne $scan_enable_port} {
    incr gate_enable_faults
    puts "  [$inst getName]: test enable not from $scan_enable_port"
  }
}
set gated_flops 0
set gated_stages 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential] || [string match sg13g2_*lgcp_* [master_of $inst]]} {
    continue
  }
  set gate [clock_gate_of $inst]
  if {$gate eq ""} {
    continue
  }
  incr gated_flops
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {_sync/|^u_(core|link)_rst_sync/|^u_spi_rst/|/(wr|rd)_(gray|bin)_q} $name]} {
    incr gated_stages
    puts "  $name: behind $gate"
  }
}
if {$gate_enable_faults} {
  fail "$gate_enable_faults clock gates have no test enable from $scan_enable_port"
}
if {$gated_stages} {
  fail "$gated_stages synchronizer stages or FIFO pointers are behind clock gates"
}
if {!$gate_enable_faults && !$gated_stages} {
  pass "$gates clock gates with their test enable from $scan_enable_port, $gated_flops registers behind them, no synchronizer stage or FIFO pointer among them"
}

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
