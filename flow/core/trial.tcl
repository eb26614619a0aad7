source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl
source $flow_dir/core/finish.tcl
source $flow_dir/core/reports.tcl

# A copy of the changed core with one spare region opened as an ECO would open it: the gate's
# enable leaves its register for the tie-high beside that register, in metal and vias alone.
set trial_dir $build_dir/trial
file mkdir $trial_dir
set report_dir $trial_dir
read_views {slow fast}
read_db $build_dir/final.odb
read_modes
read_modes_again
set_routing_layers -signal Metal2-$top_signal_layer
read_spef $build_dir/final.spef

# the flops behind a regional gate, down through its buffers
proc region_flops {number} {
  set flops {}
  set nets [list [pin_net [[block] findInst spare_gate_$number] GCLK]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
      } else {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $flops
}

# the region with the most spare flops
set region ""
set most 0
foreach inst [[block] getInsts] {
  if {[regexp {^spare_gate_(\d+)$} [$inst getName] -> number]} {
    set flops [llength [region_flops $number]]
    if {$flops > $most} {
      set region $number
      set most $flops
    }
  }
}
if {$region eq ""} {
  error "trial: no spare region"
}
set gate [[block] findInst spare_gate_$region]
set enable_net [pin_net $gate GATE]
set high_net [pin_net [[block] findInst spare_enable_$region] RESET_B]
puts "trial: spare region $region, $most flops, GATE from [$enable_net getName] to [$high_net getName]"

set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect $high_net
foreach net [list $enable_net $high_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $trial_dir/drc.rpt -verbose 1 {*}$::env(DRT_ARGS)

# no cell may have changed
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
    error "trial: $name was added, moved or changed"
  }
  dict unset cells_before $name
}
if {[dict size $cells_before] > 0} {
  error "trial: [dict size $cells_before] cells were removed"
}

write_db $trial_dir/trial.odb
write_def $trial_dir/trial.def
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $trial_dir/trial.spef
read_spef $trial_dir/trial.spef
report_stage_timing trial

# the region's flops now take the clock in every scene
set report [open $trial_dir/trial_region.txt w]
puts $report "region $region flops $most"
puts $report "gate_enable [[pin_net $gate GATE] getName]"
set unclocked 0
set latest 0.0
foreach flop [region_flops $region] {
  set pin [$flop getName]/CLK
  if {[llength [get_property [get_pins $pin] clocks]] == 0} {
    incr unclocked
  }
  set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
}
puts $report "unclocked_flops $unclocked"
puts $report [format "latest_clock_arrival_ns %.3f" $latest]
foreach scene $scene_names {
  puts $report [format "%-12s setup %7.3f hold %7.3f" $scene [sta::worst_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
close $report
if {$unclocked > 0} {
  error "trial: $unclocked flops of region $region take no clock"
}
