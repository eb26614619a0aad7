source [file join [file dirname [file normalize [info script]]] .. flow core setup.tcl]
source $flow_dir/core/scan.tcl

# shift mode alone at one corner, on the extracted final layout
set corner $::env(STEP_CORNER)
read_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc [mode_sdc shift]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $build_dir/final.spef

proc leaf_buffer {inst pin} {
  set driver [net_driver [pin_net $inst $pin]]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return port
  }
  return [[$driver getInst] getName]
}

proc sta_pin {inst pin} {
  return [sta::find_pin [regsub -all {\\} [$inst getName] ""]/$pin]
}

# every step of every chain, in the order of the stitching report
set table [open $report_dir/scan_steps_$corner.tsv w]
puts $table [join {chain launch capture same_leaf launch_clock_ns capture_clock_ns hold_slack_ns} \t]
set steps 0
set across 0
set worst_hold 1e9
set worst_skew -1e9
set lockup_lines {}
set chains [open $report_dir/scan_chains.txt]
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+):} $line -> chain]} {
    set previous NULL
    continue
  }
  if {![regexp {^  lockup (\S+)} $line -> name] && ![regexp {^  (\S+) \S+ [-\d.]+ [-\d.]+} $line -> name]} {
    continue
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "scan steps: no instance $name"
  }
  if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
    lassign {D GATE_N 1} data_pin clock_pin latch
  } else {
    lassign {SCD CLK 0} data_pin clock_pin latch
  }
  if {$previous ne "NULL"} {
    lassign $previous launch launch_clock_pin launch_latch
    set same [expr {[leaf_buffer $launch $launch_clock_pin] eq [leaf_buffer $inst $clock_pin]}]
    set launch_clock [get_property [sta_pin $launch $launch_clock_pin] arrival_min]
    set capture_clock [get_property [sta_pin $inst $clock_pin] arrival_min]
    set hold [get_property [sta_pin $inst $data_pin] slack_min]
    puts $table [join [list $chain [$launch getName] [$inst getName] $same \
      [format %.3f $launch_clock] [format %.3f $capture_clock] [format %.3f $hold]] \t]
    incr steps
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$latch || $launch_latch} {
      lappend lockup_lines [format "lockup step %s to %s: capture clock %+.3f ns, hold %.3f ns" \
        [$launch getName] [$inst getName] [expr {$capture_clock - $launch_clock}] $hold]
    } elseif {!$same} {
      incr across
      set worst_skew [expr {max($worst_skew, $capture_clock - $launch_clock)}]
    }
  }
  set previous [list $inst $clock_pin $latch]
}
close $chains
close $table

set summary [open $report_dir/scan_steps_$corner.txt w]
puts $summary "steps $steps"
puts $summary "flop_steps_across_leaf_buffers $across"
puts $summary [format "latest_capture_across_leaf_buffers_ns %.3f" $worst_skew]
puts $summary [format "worst_hold_ns %.3f" $worst_hold]
foreach line $lockup_lines {
  puts $summary $line
}
close $summary
puts "scan steps ($corner): $steps steps, $across between leaf buffers, worst hold [format %.3f $worst_hold] ns"
