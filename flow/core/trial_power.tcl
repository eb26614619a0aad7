source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl

# Power of the changed core at the typical corner with the clocks' own activity, once with the trial
# region open and once with it shut. Every shut region's gated clock is held still, as in operation.
set trial_dir $build_dir/trial
read_views typ
read_db $build_dir/final.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build_dir/final.spef

# the trial's region, or any region named in TRIAL_REGION, whose files then carry its number
set suffix ""
if {[info exists ::env(TRIAL_REGION)] && $::env(TRIAL_REGION) ne ""} {
  set region $::env(TRIAL_REGION)
  set suffix _$region
  if {[[block] findInst spare_gate_$region] eq "NULL"} {
    error "trial: no spare region $region"
  }
} else {
  set stream [open $trial_dir/trial_region.txt]
  regexp {region (\d+)} [read $stream] -> region
  close $stream
}

# every pin of a region's branch, from the gate's output down to the flops' clocks
proc region_pins {number} {
  set gate [[block] findInst spare_gate_$number]
  set pins [list spare_gate_$number/GCLK spare_enable_$number/Q]
  set nets [list [pin_net $gate GCLK]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {![[$inst getMaster] isSequential]} {
        lappend pins [$inst getName]/X
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $pins
}

proc hold_still {number} {
  set_power_activity -pins [get_pins [region_pins $number]] -activity 0 -duty 0
}

proc total_mw {file} {
  report_power -digits 6 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "trial: no total in $file"
  }
  return [expr {$watts * 1000.0}]
}

foreach inst [[block] getInsts] {
  if {[regexp {^spare_gate_(\d+)$} [$inst getName] -> number] && $number ne $region} {
    hold_still $number
  }
}
set gate [[block] findInst spare_gate_$region]
set enable_net [pin_net $gate GATE]
[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect [pin_net [[block] findInst spare_enable_$region] RESET_B]
set open_mw [total_mw $trial_dir/power_open$suffix.txt]

[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect $enable_net
hold_still $region
set shut_mw [total_mw $trial_dir/power_shut$suffix.txt]

set report [open $trial_dir/trial_power$suffix.txt w]
puts $report [format "region %s\nshut_mw %.4f\nopen_mw %.4f\nadded_mw %.4f" $region $shut_mw $open_mw \
  [expr {$open_mw - $shut_mw}]]
close $report
puts [format "trial: region %s adds %.4f mW when open (%.4f against %.4f)" $region \
  [expr {$open_mw - $shut_mw}] $open_mw $shut_mw]
set bound_mw 0.25
if {$open_mw - $shut_mw > $bound_mw} {
  error [format "trial: region %s adds %.4f mW, over %.2f mW" $region [expr {$open_mw - $shut_mw}] $bound_mw]
}
