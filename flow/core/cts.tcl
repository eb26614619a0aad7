source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl
source $flow_dir/core/finish.tcl
source $flow_dir/core/reports.tcl

load_stage 4_place {slow fast}
set_routing_layers -signal Metal2-$top_signal_layer

# spares join the placement before the tree, so their flops get clock like any other
place_spares

# The placer puts a clock gate near the logic of its enable, which can lie a millimetre from the
# bank (SRAM write data sits at the macro's pins). Each gate moves to the middle of its registers,
# so that its branch of the tree is short and its latency close to the free sinks'.
set moved_gates 0
foreach inst [[block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr sinks
    }
  }
  if {$sinks > 0} {
    $inst setLocation [expr {round($x_sum / $sinks)}] [expr {round($y_sum / $sinks)}]
    $inst setPlacementStatus PLACED
    incr moved_gates
  }
}
puts "cts: $moved_gates clock gates moved to the middle of their registers"
join_spi_channel
detailed_placement
global_connect

# The SRAM clock pins leave the net while the tree is built and are joined to an earlier point of
# it afterwards, so that they are clocked ahead of their output registers.
set sram_clock_pins [dict create]
foreach {wrapper orientation pin_edge} $macro_plan {
  set macro [wrapper_macro $wrapper]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[string match *CLK $pin_name] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clock_pins $wrapper $pin_name
      $iterm disconnect
    }
  }
}

# The link and SPI trees start at their clock muxes and are built on their own. Without the net list
# the builder follows clk_core through the muxes' test inputs and gives both the core's 2 ns latency.
set clock_roots [list [get_nets -of_objects [get_ports clk_core]]]
foreach mux {u_link_clk_mux u_spi_clk_mux} {
  lappend clock_roots [get_nets -of_objects [get_pins $mux/u_mux/X]]
}

# A net behind a clock gate gets a tree only if it is listed; its branch is then balanced against
# the free sinks of the same clock.
set clock_gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *]
foreach gate $clock_gates {
  lappend clock_roots [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
}
puts "cts: [llength $clock_roots] clock nets, [llength $clock_gates] of them behind clock gates"

# clock trees: leaves of 8 at most, which the fanout limit needs
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_args {}
if {[llength $clock_leaf_buffers] > 0} {
  set leaf_args [list -sink_clustering_buffer $clock_leaf_buffers]
}
clock_tree_synthesis -clk_nets $clock_roots -buf_list $clock_buffers -root_buf sg13g2_buf_8 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$leaf_args {*}$::env(CTS_ARGS)
report_cts -out_file $report_dir/cts.txt

# the trees' buffers, each with its output net, from a clock port down
proc tree_nets {port} {
  set nets [list [port_net $port]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        continue
      }
      set output [pin_net $inst X]
      if {$output ne "NULL"} {
        lappend found [list $inst $output]
        lappend nets $output
      }
    }
  }
  return $found
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc wrapper_flop_clocks {wrapper} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[regexp "^${wrapper}\[^A-Za-z0-9_\]" [$inst getName]] && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

read_modes_again
estimate_parasitics -placement

# Each macro's clock pins hang on a buffer at the macro, driven from the tree net whose arrival is
# closest to 0.5 ns before the wrapper's registers. Wire to a far net costs about 0.3 ns a mm.
set sram_lead 0.5
set tap_buffer_delay 0.15
set wire_delay_per_um 0.0003
set candidates [tree_nets clk_core]
set sram_report [open $report_dir/cts_sram_clock.txt w]
puts $sram_report [format "%-11s %8s %8s %8s %8s" wrapper flops_ns target_ns sram_ns lead_ns]
foreach wrapper [dict keys $sram_clock_pins] {
  set macro [wrapper_macro $wrapper]
  set flops [mean_arrival [wrapper_flop_clocks $wrapper]]
  set target [expr {$flops - $sram_lead}]
  set pins [dict get $sram_clock_pins $wrapper]
  set first [$macro findITerm [lindex $pins 0]]
  lassign [$first getAvgXY] found pin_x pin_y

  set best_net NULL
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate driver net
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [expr {[pin_arrival [$driver getName]/X] + $tap_buffer_delay + $wire_delay_per_um * $distance}]
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
    }
  }
  if {$best_net eq "NULL"} {
    error "cts: no tree net to clock $wrapper from"
  }
  set load_pins {}
  foreach pin $pins {
    [$macro findITerm $pin] connect $best_net
    lappend load_pins [$macro getName]/$pin
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $load_pins] -buffer_name sram_clock_$wrapper \
    -net_name sram_clock_$wrapper -location [list [um $pin_x] [um [expr {$pin_y}]]]
  estimate_parasitics -placement
  set sram [mean_arrival $load_pins]
  puts $sram_report [format "%-11s %8.3f %8.3f %8.3f %8.3f" $wrapper $flops $target $sram [expr {$flops - $sram}]]
}
close $sram_report

# Port registers. The registers behind clock gates, most of clk_core's, are clocked the gate and
# its branch after the free ones, because the tree builder balances each gate's clock pin with the
# free registers. The registers at the core's link ports must stay within the port skew limit of
# the mean arrival of their clock, so each free port register of clk_core that comes early gets a
# chain of small buffers ahead of its clock pin, one for each step of delay that it lacks. The port
# registers are found as the own port skew check finds them (Own sign-off checks, Port registers):
# the ends of paths from the link port inputs and the starts of paths to its outputs.
set port_clock_step 0.13
set port_clock_rounds 3

# the root of a register's clock: back through buffers, inverters and clock gates
proc clock_root_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc core_clock_registers {} {
  set registers {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"
        && ![string match sg13g2_*lgcp_* [$master getName]] && [clock_root_net $inst] eq "clk_core"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc link_port_registers {} {
  set found [dict create]
  foreach pin [get_fanout -from [get_ports {dsc_data[*] dsc_valid gnt_ready}] -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [get_ports {dsc_ready gnt_data[*] gnt_valid}] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $found]
}

set core_clock_pins {}
foreach inst [core_clock_registers] {
  lappend core_clock_pins [$inst getName]/CLK
}
set port_registers {}
foreach name [link_port_registers] {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [clock_root_net $inst] eq "clk_core"} {
    lappend port_registers $name
  }
}
if {[llength $port_registers] == 0} {
  error "cts: no clk_core register at the link ports"
}
set port_report [open $report_dir/cts_port_clock.txt w]
puts $port_report [format "clk_core registers %d, port registers %d, step %.2f ns" \
  [llength $core_clock_pins] [llength $port_registers] $port_clock_step]
puts $port_report [format "%-52s %9s %9s %8s" register before_ns mean_ns buffers]
set port_before [dict create]
set port_buffers [dict create]
set mean_before [mean_arrival $core_clock_pins]
foreach name $port_registers {
  dict set port_before $name [pin_arrival $name/CLK]
  dict set port_buffers $name 0
}
set delay_count 0
for {set round 0} {$round < $port_clock_rounds} {incr round} {
  set mean [mean_arrival $core_clock_pins]
  set inserted 0
  foreach name $port_registers {
    set steps [expr {int(round(($mean - [pin_arrival $name/CLK]) / $port_clock_step))}]
    for {set k 0} {$k < $steps} {incr k} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/CLK] \
        -buffer_name port_clock_delay_$delay_count -net_name port_clock_delay_$delay_count
      incr delay_count
      incr inserted
      dict incr port_buffers $name
    }
  }
  estimate_parasitics -placement
  if {$inserted == 0} {
    break
  }
}
set mean_after [mean_arrival $core_clock_pins]
foreach name $port_registers {
  puts $port_report [format "%-52s %9.3f %9.3f %8d" $name [dict get $port_before $name] $mean_before \
    [dict get $port_buffers $name]]
}
puts $port_report [format "%-52s %9s %9s" register after_ns mean_ns]
set port_worst 0.0
foreach name $port_registers {
  set arrival [pin_arrival $name/CLK]
  set port_worst [expr {max($port_worst, abs($arrival - $mean_after))}]
  puts $port_report [format "%-52s %9.3f %9.3f" $name $arrival $mean_after]
}
puts $port_report [format "buffers %d, worst offset %.3f ns by the placement's estimates" $delay_count $port_worst]
close $port_report
puts [format "cts: %d delay buffers on %d clk_core port registers, worst %.3f ns off the mean" \
  $delay_count [llength $port_registers] $port_worst]

# The link port registers hang on early leaves of the link tree, while most of the link's registers
# sit behind clock gates and come later. Where the part asks for it, each leaf net's port registers
# get one shared chain of small buffers ahead of their clock pins, up to the mean arrival of all the
# link's registers, as the clk_core port registers do above.
proc clock_source_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

if {$link_port_balance} {
  set link_root [[[unit_inst u_link_clk_mux u_mux] findITerm X] getNet]
  set link_clock_pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"
        && ![string match sg13g2_*lgcp_* [$master getName]] && [clock_source_net $inst] eq [$link_root getName]} {
      lappend link_clock_pins [$inst getName]/CLK
    }
  }
  set link_groups [dict create]
  foreach name [link_port_registers] {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [clock_source_net $inst] eq [$link_root getName]} {
      dict lappend link_groups [[[$inst findITerm CLK] getNet] getName] $name
    }
  }
  if {[dict size $link_groups] == 0} {
    error "cts: no link register at the link ports"
  }
  set link_report [open $report_dir/cts_link_port_clock.txt w]
  puts $link_report [format "link registers %d, port registers %d on %d leaf nets, step %.2f ns" \
    [llength $link_clock_pins] [llength [concat {*}[dict values $link_groups]]] [dict size $link_groups] \
    $port_clock_step]
  set link_mean_before [mean_arrival $link_clock_pins]
  set link_delay_count 0
  for {set round 0} {$round < $port_clock_rounds} {incr round} {
    set mean [mean_arrival $link_clock_pins]
    set inserted 0
    dict for {leaf names} $link_groups {
      set pins {}
      foreach name $names {
        lappend pins $name/CLK
      }
      set steps [expr {int(round(($mean - [mean_arrival $pins]) / $port_clock_step))}]
      for {set k 0} {$k < $steps} {incr k} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] \
          -buffer_name link_port_delay_$link_delay_count -net_name link_port_delay_$link_delay_count
        incr link_delay_count
        incr inserted
      }
    }
    estimate_parasitics -placement
    if {$inserted == 0} {
      break
    }
  }
  set link_mean_after [mean_arrival $link_clock_pins]
  set link_worst 0.0
  puts $link_report [format "%-52s %9s %9s" register after_ns mean_ns]
  dict for {leaf names} $link_groups {
    foreach name $names {
      set arrival [pin_arrival $name/CLK]
      set link_worst [expr {max($link_worst, abs($arrival - $link_mean_after))}]
      puts $link_report [format "%-52s %9.3f %9.3f" $name $arrival $link_mean_after]
    }
  }
  puts $link_report [format "mean before %.3f ns, buffers %d, worst offset %.3f ns by the placement's estimates" \
    $link_mean_before $link_delay_count $link_worst]
  close $link_report
  puts [format "cts: %d delay buffers on the link port registers, worst %.3f ns off the mean" \
    $link_delay_count $link_worst]
}

# spi_miso launches on the falling edge and must reach the pin within a few ns of it, so its
# register's clock inverter hangs on the SPI tree's root net, at the mux, and skips the tree. Its
# data comes from registers on the other edge, half a period away, so the earlier clock costs
# nothing on the paths into it.
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set miso_flop [net_driver_inst [[[block] findBTerm spi_miso] getNet]]
while {$miso_flop ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$miso_flop getMaster] getName]]} {
  set miso_flop [net_driver_inst [[$miso_flop findITerm A] getNet]]
}
if {$miso_flop eq "NULL" || ![[$miso_flop getMaster] isSequential]} {
  error "cts: no register launches spi_miso through buffers alone"
}
set miso_clock_net [[$miso_flop findITerm CLK] getNet]
set miso_clock_driver [net_driver_inst $miso_clock_net]
set spi_root_net [[[unit_inst u_spi_clk_mux u_mux] findITerm X] getNet]
if {$miso_clock_driver eq "NULL" || [llength [$miso_clock_net getITerms]] != 2} {
  error "cts: the clock of [$miso_flop getName] has no inverter of its own"
}
set miso_clock_input [$miso_clock_driver findITerm A]
$miso_clock_input disconnect
$miso_clock_input connect $spi_root_net
puts "cts: [$miso_clock_driver getName] of [$miso_flop getName] moved to [$spi_root_net getName]"

# A clk_core port register can also come late: the scan chains end at the link ports, and where a
# chain ends on a register behind a clock gate (the MBIST engine's, whose branch is nine buffers
# deep), that register sits about 0.9 ns after the mean. Delay cannot bring it back, so a port
# register later than half the port skew limit moves up its own branch. It gets a tap buffer of its
# own beside it, as the SRAMs do, and the tap's input is tried on each buffer output net between
# the register's gate (or the port) and its leaf, with that net's driver at sg13g2_buf_8 for the
# long wire, by the placement's estimates. The tap stays on the net whose trial is nearest the mean,
# and that net's driver keeps the larger cell. The register keeps its gate, and no net takes a
# ninth sink. Wired straight to the upper net, without the tap, a register's clock edge took
# 215 ps at the typical corner in development, over the 150 ps limit.
set port_late_limit 0.25
set port_sink_limit 8
set port_tap_buffer sg13g2_buf_4
set port_trunk_buffer sg13g2_buf_8
set port_moves {}
set mean [mean_arrival $core_clock_pins]
foreach name $port_registers {
  set offset [expr {[pin_arrival $name/CLK] - $mean}]
  if {$offset <= $port_late_limit} {
    continue
  }
  set inst [[block] findInst $name]
  set from_net [[$inst findITerm CLK] getNet]
  set candidates {}
  set net $from_net
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set upper [net_driver_inst $net]
    if {$upper eq "NULL" || ![regexp {^sg13g2_buf_} [[$upper getMaster] getName]]} {
      break
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks < $port_sink_limit} {
      lappend candidates [list $net $upper]
    }
  }
  if {[llength $candidates] == 0} {
    continue
  }
  set tap_name port_clock_tap_[llength $port_moves]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $port_tap_buffer -load_pins [get_pins $name/CLK] -buffer_name $tap_name \
    -net_name $tap_name -location [list [um $x] [um $y]]
  # the buffer takes a number after its name, so it is found as the register's clock driver
  set tap_input [[net_driver_inst [[$inst findITerm CLK] getNet]] findITerm A]
  set best {}
  set best_offset 1e9
  foreach candidate $candidates {
    lassign $candidate net upper
    set master [$upper getMaster]
    if {[$master getName] ne $port_trunk_buffer} {
      $upper swapMaster [[ord::get_db] findMaster $port_trunk_buffer]
    }
    $tap_input disconnect
    $tap_input connect $net
    estimate_parasitics -placement
    set trial [expr {[pin_arrival $name/CLK] - [mean_arrival $core_clock_pins]}]
    $upper swapMaster $master
    if {abs($trial) < abs($best_offset)} {
      set best_offset $trial
      set best $candidate
    }
  }
  lassign $best net upper
  $tap_input disconnect
  $tap_input connect $net
  if {[[$upper getMaster] getName] ne $port_trunk_buffer} {
    $upper swapMaster [[ord::get_db] findMaster $port_trunk_buffer]
  }
  lappend port_moves [list $name [$from_net getName] [$net getName] $offset $best_offset]
}
estimate_parasitics -placement
set mean [mean_arrival $core_clock_pins]
set late_report [open $report_dir/cts_port_clock_late.txt w]
puts $late_report [format "late limit %.3f ns, %d port registers moved up their branch" $port_late_limit \
  [llength $port_moves]]
puts $late_report [format "%-44s %-30s %-30s %9s %9s %9s" register from_net to_net before_ns trial_ns after_ns]
foreach move $port_moves {
  lassign $move name from to before trial
  puts $late_report [format "%-44s %-30s %-30s %9.3f %9.3f %9.3f" $name $from $to $before $trial \
    [expr {[pin_arrival $name/CLK] - $mean}]]
}
close $late_report
puts "cts: [llength $port_moves] late clk_core port registers moved up their branch"
join_spi_channel
detailed_placement
estimate_parasitics -placement
report_stage_timing cts_before_repair

# Hold into the SRAMs needs margin, and hold repair must not eat the setup slack of the read paths.
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -setup -setup_margin 0.2
set cells_after_setup [dict create]
foreach inst [[block] getInsts] {
  dict set cells_after_setup [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
  if {![dict exists $cells_after_setup [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr hold_count
  }
}
join_spi_channel
detailed_placement
global_connect
check_placement -verbose
check_spares $report_dir/spares.txt
save_stage 5_cts

estimate_parasitics -placement
set area_report [open $report_dir/cts_hold_buffers.txt w]
puts $area_report [format "hold_cells %d" $hold_count]
puts $area_report [format "hold_area_um2 %.1f" $hold_area]
puts $area_report [format "logic_area_um2 %.1f" [logic_cell_area]]
puts $area_report [format "hold_pct %.2f" [expr {100 * $hold_area / [logic_cell_area]}]]
close $area_report
report_stage_timing cts
report_clock_trees cts
report_clock_gates cts
