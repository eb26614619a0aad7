proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc port_net {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $port]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [dict exists $::scan_twin_of_scan [master_of $inst]]
}

# Walk a clock pin back through buffers, inverters and clock gates to the cell that makes the branch.
# Gated branches are balanced with the free ones of their clock, and scan_en holds every gate open
# in shift, so a chain that steps between them needs no lockup latch.
proc clock_branch {flop} {
  set net [pin_net $flop CLK]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list undriven:[$net getName] $inversions]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port:[$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match sg13g2_buf_* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [pin_net $inst A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [pin_net $inst CLK]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
  return [list none 0]
}

# the clock's source port, through gates and through the functional arm of the clock muxes
proc clock_domain {flop} {
  set net [pin_net $flop CLK]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_inv_* {set net [pin_net $inst A]}
      sg13g2_slgcp_* - sg13g2_lgcp_* {set net [pin_net $inst CLK]}
      sg13g2_mux2_* {set net [pin_net $inst A0]}
      default {return [$inst getName]}
    }
  }
  return none
}

# a flop whose data comes from a flop of another clock, or from a constant
proc is_first_stage {flop} {
  set net [pin_net $flop D]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return 0
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[string match sg13g2_buf_* $master]} {
      set net [pin_net $inst A]
      continue
    }
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[is_scan_flop $inst]} {
      return [expr {[clock_domain $inst] ne [clock_domain $flop]}]
    }
    return 0
  }
  return 0
}

set scan_twin_of_scan [dict create]
foreach {plain twin} $scan_twins {
  dict set scan_twin_of_scan $twin $plain
}

proc scan_swap {} {
  set db [ord::get_db]
  set twins [dict create {*}$::scan_twins]
  set enable [port_net $::scan_enable_port]
  set swapped 0
  foreach inst [[block] getInsts] {
    set plain [master_of $inst]
    if {![dict exists $twins $plain]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create [block] [$db findMaster [dict get $twins $plain]] ${name}__twin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }

  set left 0
  foreach inst [[block] getInsts] {
    if {[string match sg13g2_df* [master_of $inst]]} {
      incr left
    }
  }
  puts "scan: $swapped flops swapped for their scan twins, $left left"
  if {$left > 0} {
    error "scan: $left flops have no scan twin"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {chain_file} {
  set db [ord::get_db]
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }

  # Falling-edge flops come first, then one clock domain after another, so a chain changes clock
  # only a few times. Within a domain the order follows bands of rows, alternating in direction.
  set band_height [dbu 30.0]
  set domains {}
  set keyed {}
  foreach flop $flops {
    set domain [clock_domain $flop]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set rising [expr {[lindex [clock_branch $flop] 1] % 2 == 0}]
    lassign [centre $flop] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $rising [lsearch $domains $domain] $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
    lappend ordered [lindex $item 4]
  }

  # balanced chains
  set count [llength $ordered]
  set chains {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $::scan_chain_count}]
    set last [expr {($chain + 1) * $count / $::scan_chain_count - 1}]
    lappend chains [lrange $ordered $first $last]
  }

  # falling-edge flops lead their chain, and no chain ends on a synchronizer's first stage
  set sorted {}
  foreach chain $chains {
    set falling {}
    set rising {}
    foreach flop $chain {
      if {[lindex [clock_branch $flop] 1] % 2} {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }
    set chain [concat $falling $rising]
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $chain $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: a chain holds only first stages"
    }
    if {$index != $end} {
      set tail [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $tail
    }
    lappend sorted $chain
  }
  set chains $sorted

  set tie_master [$db findMaster $::tie_high_master]
  set lockup_master [$db findMaster $::lockup_master]
  set report [open $chain_file w]
  set lockup_total 0
  set first_stage_total 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in "$::scan_in_port\[$chain\]"
    set previous_net [port_net $scan_in]
    set previous_flop NULL
    set lockups 0
    set lines {}
    foreach flop $members {
      set branch [clock_branch $flop]
      if {$previous_flop ne "NULL"} {
        set previous_branch [clock_branch $previous_flop]
        set falling_to_rising [expr {[lindex $previous_branch 1] % 2 == 1 && [lindex $branch 1] % 2 == 0}]
        if {[lindex $previous_branch 0] ne [lindex $branch 0] && !$falling_to_rising} {
          # the latch opens while the launching clock is low, so the next branch may clock late
          set name scan_lockup_${chain}_$lockups
          set latch [odb::dbInst_create [block] $lockup_master $name]
          set tie [odb::dbInst_create [block] $tie_master ${name}_tie]
          set tie_net [new_net ${name}_release]
          [$tie findITerm L_HI] connect $tie_net
          [$latch findITerm RESET_B] connect $tie_net
          [$latch findITerm D] connect $previous_net
          [$latch findITerm GATE_N] connect [pin_net $previous_flop CLK]
          set previous_net [new_net ${name}_q]
          [$latch findITerm Q] connect $previous_net
          lassign [$previous_flop getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          lappend lines "  lockup $name [lindex $previous_branch 0] -> [lindex $branch 0]"
          incr lockups
        }
      }
      [$flop findITerm SCD] connect $previous_net
      set previous_net [output_net $flop Q]
      set first_stage [is_first_stage $flop]
      incr first_stage_total $first_stage
      lassign [centre $flop] x y
      lappend lines [format "  %s %s %.1f %.1f%s" [$flop getName] [lindex $branch 0] [um $x] [um $y] \
        [expr {$first_stage ? " first_stage" : ""}]]
      set previous_flop $flop
    }

    # the chain leaves through the scan-out mux, whose tie cell goes
    set mux [unit_inst $::scan_out_wrapper u_mux_$chain]
    set tie [unit_inst $::scan_out_wrapper u_tie_$chain]
    if {$mux eq "NULL"} {
      error "scan: no u_mux_$chain in $::scan_out_wrapper"
    }
    set tied [pin_net $mux A1]
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $previous_net
    if {$tie ne "NULL"} {
      odb::dbInst_destroy $tie
    }
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }

    incr lockup_total $lockups
    puts $report "chain $chain: in $scan_in, out [$mux getName]/A1, [llength $members] flops, $lockups lockup latches"
    puts $report "  last [[lindex $members end] getName]"
    foreach line $lines {
      puts $report $line
    }
  }
  close $report
  puts "scan: $count flops in $::scan_chain_count chains, $lockup_total lockup latches, $first_stage_total synchronizer first stages inside chains"
}
