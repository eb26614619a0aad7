# slack of every scene, worst paths of the main ones
proc report_stage_timing {name} {
  set summary [open $::report_dir/${name}_timing_summary.txt w]
  puts $summary [format "%-12s %9s %10s %9s %10s" scene setup_ns setup_tns hold_ns hold_tns]
  foreach scene $::scene_names {
    puts $summary [format "%-12s %9.3f %10.3f %9.3f %10.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  close $summary
  set file [open $::report_dir/${name}_timing_summary.txt]
  puts [read $file]
  close $file
  report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $::report_dir/${name}_setup.txt
  report_checks -path_delay min -scenes func_fast -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $::report_dir/${name}_hold.txt
  report_checks -path_delay min -scenes shift_fast -group_path_count 5 -digits 3 \
    > $::report_dir/${name}_hold_shift.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${name}_drv.txt
}

# latency from the port and skew of each tree, at each corner
proc report_clock_trees {name} {
  set file $::report_dir/${name}_clocks.txt
  set report [open $file w]
  close $report
  foreach scene {func_slow func_fast shift_slow} {
    report_clock_latency -scenes $scene -digits 3 >> $file
    report_clock_skew -scenes $scene -digits 3 >> $file
  }
}

# worst slack of one path group in one scene, none when the group is empty
proc group_slack {group scene delay} {
  set paths [find_timing_paths -path_group $group -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# setup and hold of the register groups, which the flow must close before it routes on
proc register_slack {} {
  set setup 1e9
  set hold 1e9
  foreach group {clk_core clk_link} {
    foreach scene $::scene_names {
      set slack [group_slack $group $scene max]
      if {$slack ne "none"} {
        set setup [expr {min($setup, $slack)}]
      }
      set slack [group_slack $group $scene min]
      if {$slack ne "none"} {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  return [list $setup $hold]
}

# each clock gate: its registers, how far they spread from it, and when their clock arrives
proc report_clock_gates {name} {
  set report [open $::report_dir/${name}_clock_gates.txt w]
  puts $report [format "%-56s %5s %8s %8s %8s %8s" gate flops mean_um far_um gate_ns flops_ns]
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set nets [list [[$inst findITerm GCLK] getNet]]
    set flops {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$sink getMaster] getName]]} {
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $sink
        }
      }
    }
    if {[llength $flops] == 0} {
      puts $report [format "%-56s %5d" [$inst getName] 0]
      continue
    }
    set distance_sum 0.0
    set farthest 0.0
    set arrival_sum 0.0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set distance [um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      set distance_sum [expr {$distance_sum + $distance}]
      set farthest [expr {max($farthest, $distance)}]
      set arrival_sum [expr {$arrival_sum + [get_property [get_pins [$flop getName]/CLK] arrival_max]}]
    }
    set count [llength $flops]
    puts $report [format "%-56s %5d %8.1f %8.1f %8.3f %8.3f" [$inst getName] $count [expr {$distance_sum / $count}] \
      $farthest [get_property [get_pins [$inst getName]/CLK] arrival_max] [expr {$arrival_sum / $count}]]
  }
  close $report
}
