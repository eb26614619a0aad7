# ring order per edge: west and east from south to north, south and north
# from west to east
set ring_order {
  west {
    clk_link VDD dsc_data[0] dsc_data[1] dsc_data[2] IOVDD
    dsc_data[3] dsc_data[4] dsc_data[5] VSS
    dsc_data[6] dsc_data[7] dsc_data[8] IOVSS
    dsc_data[9] dsc_data[10] dsc_data[11] VDD
    dsc_data[12] dsc_data[13] dsc_data[14] IOVDD
    dsc_data[15] dsc_valid dsc_ready
  }
  south {
    IOVSS gnt_data[0] gnt_data[1] gnt_data[2] VSS
    gnt_data[3] gnt_data[4] gnt_data[5] IOVDD
    gnt_data[6] gnt_data[7] gnt_data[8] VDD
    gnt_data[9] gnt_data[10] gnt_data[11] IOVSS
    gnt_data[12] gnt_data[13] gnt_data[14] VSS
    gnt_data[15] gnt_valid gnt_ready
  }
  north {
    VDD IOVDD test_mode scan_en clk_core VSS rst_n IOVSS VDD IOVDD
  }
  east {
    VSS IOVSS VDD
    spi_miso spi_sck spi_mosi spi_cs_n irq
    IOVDD VSS IOVSS
  }
}

# a derivative's own ring, after the base's
if {[info exists ::env(PART)] && $::env(PART) ne "base"} {
  source [file join [file dirname [file normalize [info script]]] part_$::env(PART).tcl]
}

set supply_masters {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}

# pad instances by query: a signal pad by the port on its pad pin, a supply pad by its master. A
# supply slot takes a free pad of its kind named for its edge (u_pad_w_01_vdd on the west), in
# name order, edge by edge in the order east, north, south, west; a slot that finds none takes the
# first pad of its kind left over, in name order.
proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error CHIP 1 "no port $port on the die"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad"} {
      return [$iterm getInst]
    }
  }
  utl::error CHIP 2 "no pad drives port $port"
}

set supply_pads {}
foreach {kind master} $supply_masters {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend insts [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort -dictionary $insts]
}

proc take_supply_pad {kind pattern} {
  set free [dict get $::supply_pads $kind]
  set index [lsearch -glob $free $pattern]
  if {$index < 0} {
    return ""
  }
  dict set ::supply_pads $kind [lreplace $free $index $index]
  return [lindex $free $index]
}

set edge_pads {}
foreach edge {east north south west} {
  set insts {}
  foreach name [dict get $ring_order $edge] {
    if {[dict exists $supply_masters $name]} {
      lappend insts [take_supply_pad $name "u_pad_[string index $edge 0]_*"]
    } else {
      lappend insts [[pad_of_port $name] getName]
    }
  }
  dict set edge_pads $edge $insts
}
foreach edge {east north south west} {
  set insts {}
  foreach name [dict get $ring_order $edge] inst [dict get $edge_pads $edge] {
    if {$inst eq ""} {
      set inst [take_supply_pad $name *]
      if {$inst eq ""} {
        utl::error CHIP 3 "ring order asks for more $name pads than the netlist has"
      }
    }
    lappend insts $inst
  }
  dict set edge_pads $edge $insts
}
set placed [concat {*}[dict values $edge_pads]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [lsearch -exact $placed [$inst getName]] < 0} {
    utl::error CHIP 4 "pad [$inst getName] is not in the ring order"
  }
}
