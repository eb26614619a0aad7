source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl
source $flow_dir/core/finish.tcl
source $flow_dir/core/reports.tcl

load_stage 6_route {slow fast}
read_modes_again
set_routing_layers -signal Metal2-$top_signal_layer
read_spef $build_dir/6_route.spef
report_stage_timing eco_start
lassign [register_slack] setup hold

# ports that reach logic without a buffer of their own
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getMaster]
      }
    }
    if {[llength $cells] != 1 || ![string match {sg13g2_buf_*} [[lindex $cells 0] getName]]} {
      lappend found $bterm
    }
  }
  return $found
}
set port_misses [llength [unbuffered_ports]]

set limit_misses [llength [split [string trim [report_check_types -max_slew -max_capacitance -max_fanout -violators]] \n]]
puts [format "eco: routed layout: setup %.3f ns, hold %.3f ns, %d lines of limit misses, %d unbuffered ports" \
  $setup $hold $limit_misses $port_misses]

# A round on the routed layout: fill out, repairs on the extracted wires, new cells legalized and
# their nets routed again, fill back in. Decap stays where it is. The sign-off extracts with the
# slow corner's maximum RC, about a tenth above the flow's rules, so limits are repaired with margin.
set eco_round [expr {$setup < 0 || $hold < 0 || $limit_misses > 0 || $port_misses > 0}]
if {$eco_round} {
  foreach inst [[block] getInsts] {
    if {[is_filler $inst]} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  foreach bterm [unbuffered_ports] {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name port_buffer -net_name port_net -location [list [um $x] [um $y]]
  }
  repair_design -slew_margin 10 -cap_margin 15
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.02
  join_spi_channel
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 {*}$::env(DRT_ARGS)
  place_fill
  check_placement -verbose
}
check_spares $report_dir/spares.txt
save_stage 7_eco
write_verilog -remove_cells [concat $fill_masters $decap_masters] $build_dir/7_eco.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_stage_timing eco
report_clock_trees eco
