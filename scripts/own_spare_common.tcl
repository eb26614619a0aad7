source [file join [file dirname [file normalize [info script]]] own_common.tcl]

set spare_clock_port clk_core
set spare_enable_port scan_en

# A spare cell is a logic cell whose outputs drive nothing. Tie cells are left out, because a
# tie cell left over by a change is not a spare.
proc is_spare {inst} {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell" || [string match *tie* [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc is_flop {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc is_tie_low {inst} {
  return [string match {sg13g2_tielo*} [[$inst getMaster] getName]]
}

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# the one input of a buffer, inverter or delay cell, or NULL for any other cell
proc through_input {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return NULL
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Follows a net back through buffers, inverters and delay cells, and through the clock input of
# every clock gate on the way. Returns the clock gates from the source down, the driver pins
# passed, and the end: {port NAME}, {cell INST} or {open}.
proc trace_back {net} {
  set gates {}
  set drivers {}
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      return [list $gates $drivers open]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $gates $drivers [list port [$bterm getName]]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list $gates $drivers open]
    }
    set inst [$driver getInst]
    lappend drivers [$inst getName]/[[$driver getMTerm] getName]
    if {[is_clock_gate $inst]} {
      set gates [linsert $gates 0 $inst]
      set net [pin_net $inst CLK]
      continue
    }
    set input [through_input $inst]
    if {$input eq "NULL"} {
      return [list $gates $drivers [list cell $inst]]
    }
    set net [$input getNet]
  }
  return [list $gates $drivers loop]
}

proc spare_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst] && [is_spare $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}
