source [file join [file dirname [file normalize [info script]]] own_common.tcl]

# wires, vias with their cut counts, and supply pins of cells, blocks and ports
set layout $::env(OWN_LAYOUT)
need $layout {*}$::env(OWN_LEFS)
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $layout

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set out [open $::env(OWN_SHAPES) w]
set supply_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [box_um $box]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts [dict create]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        }
      }
      if {[dict size $cuts] == 0} {
        error "via [$via getName] of $name holds no cut"
      }
      dict for {layer count} $cuts {
        puts $out "via $name $layer $count [box_um $box]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set box [$shape getBox]
          [[$iterm getInst] getTransform] apply $box
          puts $out "wire $name [$layer getName] [box_um $box]"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [box_um $box]"
      }
    }
  }
}
close $out
if {$supply_nets == 0} {
  error "no supply net in $layout"
}
puts "supply shapes of $supply_nets nets written"
