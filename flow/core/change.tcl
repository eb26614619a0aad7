source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/core/scan.tcl
source $flow_dir/core/finish.tcl
source $flow_dir/core/reports.tcl

# The routed core, with its own extraction, in functional mode at the slow and the fast
# corner, where the clock arrivals that place the spare branches are read: the latest arrivals are
# the slow corner's, the earliest the fast corner's. Every mode and corner is reported after.
read_views {slow fast}
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
foreach corner {slow fast} {
  define_scene func_$corner -mode func -liberty [corner_libs $corner]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_routing_layers -signal Metal2-$top_signal_layer
read_spef $build_dir/7_eco.spef

set touched_nets [dict create]
set wanted_places [dict create]
set added_cells {}
set removed_cells {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc add_cell {master name x y} {
  if {[[block] findInst $name] ne "NULL"} {
    error "change: $name exists"
  }
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set group [group_at [um $x] [um $y]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $name
  dict set ::wanted_places $name [list [expr {int($x)}] [expr {int($y)}]]
  return $inst
}

proc add_net {name} {
  set net [new_net $name]
  touch $net
  return $net
}

proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

proc find_cell {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the place of the member nearest the members' mean, which is free of macros
proc member_point {insts} {
  set mean [mean_point $insts]
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    set d [distance [centre $inst] $mean]
    if {$d < $best_distance} {
      set best [centre $inst]
      set best_distance $d
    }
  }
  return $best
}

proc mean_point {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the fast corner's arrival, with the early derate
proc pin_arrival_fast {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# fill out, so that new cells find sites; decap stays
foreach inst [[block] getInsts] {
  if {[is_filler $inst]} {
    odb::dbInst_destroy $inst
  }
}
set placed_before [dict create]
set status_before [dict create]
foreach inst [[block] getInsts] {
  dict set placed_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set status_before [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# identification: the register read returns the new ID through a multiplexer ahead of each changed
# bit of rdata, whose other input is a tie cell of the new value
proc part_id {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {ID_VALUE\s*=\s*32'h([0-9A-Fa-f]+)} $text -> value]} {
    error "change: no ID_VALUE in $file"
  }
  return [expr {"0x$value"}]
}
set id_released [part_id $::env(CHANGE_RELEASED_PART)]
set id_new [part_id $::env(CHANGE_PART)]
set id_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {(($id_released ^ $id_new) >> $bit) & 1} {
    lappend id_bits $bit
  }
}
puts [format "change: ID 0x%08X to 0x%08X, bits %s" $id_released $id_new $id_bits]

# a register by the name that synthesis gave it, followed by its kind
proc register_q {prefix} {
  set matches {}
  foreach inst [[block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "change: [llength $matches] registers named $prefix"
  }
  return [pin_net [lindex $matches 0] Q]
}

if {[llength $id_bits] > 0} {
  set rdata_flops {}
  foreach bit $id_bits {
    lappend rdata_flops [find_cell "u_regs/rdata\[$bit\]\$_DFFE_PN0P_"]
  }
  lassign [mean_point $rdata_flops] id_x id_y

  # cmd_addr == ADDR_ID (0) while a read completes
  set zero_nets {}
  for {set nibble 0} {$nibble < 4} {incr nibble} {
    set cell [add_cell sg13g2_nor4_1 id_select_nor_$nibble $id_x $id_y]
    foreach pin {A B C D} offset {0 1 2 3} {
      set bit [expr {4 * $nibble + $offset}]
      attach $cell $pin [register_q "u_regs/cmd_addr\[$bit\]\$"]
    }
    set net [add_net id_select_zero_${nibble}_net]
    attach $cell Y $net
    lappend zero_nets $net
  }
  set cell [add_cell sg13g2_and4_1 id_select_zero $id_x $id_y]
  foreach pin {A B C D} net $zero_nets {
    attach $cell $pin $net
  }
  set address_net [add_net id_select_address_net]
  attach $cell X $address_net
  set cell [add_cell sg13g2_nor2b_1 id_select_read $id_x $id_y]
  attach $cell A [register_q {u_regs/cmd_write$}]
  attach $cell B_N [register_q {u_regs/cmd_done$}]
  set read_net [add_net id_select_read_net]
  attach $cell Y $read_net
  set cell [add_cell sg13g2_and2_1 id_select $id_x $id_y]
  attach $cell A $address_net
  attach $cell B $read_net
  set and_net [add_net id_select_and_net]
  attach $cell X $and_net

  # rdata is clocked behind its gate, after cmd_done, so the select is delayed for hold
  set cell [add_cell sg13g2_dlygate4sd3_1 id_select_delay $id_x $id_y]
  attach $cell A $and_net
  set select_net [add_net id_select_net]
  attach $cell X $select_net

  foreach bit $id_bits flop $rdata_flops {
    lassign [centre $flop] x y
    set value [expr {($id_new >> $bit) & 1}]
    set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set tie_pin [expr {$value ? "L_HI" : "L_LO"}]
    set tie [add_cell $tie_master id_tie_$bit $x $y]
    set tie_net [add_net id_tie_${bit}_net]
    attach $tie $tie_pin $tie_net
    set mux [add_cell sg13g2_mux2_1 id_mux_$bit $x $y]
    set d_net [pin_net $flop D]
    attach $mux A0 $d_net
    attach $mux A1 $tie_net
    attach $mux S $select_net
    set mux_net [add_net id_mux_${bit}_net]
    attach $mux X $mux_net
    attach $flop D $mux_net
  }
}

# Spare flops: the one gate of the release, its enable register, ties and branch go, and the spare
# flops are split among regional gates on a grid of the core.
set old_gate [[block] findInst spare_clock_gate]
if {$old_gate eq "NULL"} {
  error "change: no spare_clock_gate in the routed core"
}
set spare_flops {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops $inst
  }
}
set branch_nets [list [pin_net $old_gate GCLK]]
set branch_cells {}
while {[llength $branch_nets] > 0} {
  set net [lindex $branch_nets 0]
  set branch_nets [lrange $branch_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [master_of $inst]]} {
      lappend branch_cells $inst
      lappend branch_nets [pin_net $inst [expr {[string match sg13g2_buf_* [master_of $inst]] ? "X" : "Y"}]]
    }
  }
}
set old_enable [find_cell spare_clock_enable]
set net [pin_net $old_gate GATE]
while {$net ne "NULL" && [net_driver $net] ne "NULL" && ![string match *dbBTerm* [net_driver $net]]} {
  set inst [[net_driver $net] getInst]
  if {$inst eq $old_enable || ![regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]} {
    break
  }
  lappend branch_cells $inst
  set net [pin_net $inst A]
}
set old_nets {}
foreach inst [concat [list $old_gate $old_enable] $branch_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend old_nets $net
    }
  }
}
foreach flop $spare_flops {
  touch [pin_net $flop CLK]
  [$flop findITerm CLK] disconnect
}
foreach inst [concat [list $old_gate $old_enable] $branch_cells] {
  remove_cell $inst
}
foreach name {spare_clock_enable_lo spare_clock_enable_hi} {
  remove_cell [find_cell $name]
}
set old_net_names {spare_clock_enable_lo_net spare_clock_enable_hi_net}
foreach net $old_nets {
  lappend old_net_names [$net getName]
}
foreach name [lsort -unique $old_net_names] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}
puts [format "change: %d spare flops, %d cells of the old spare branch removed" [llength $spare_flops] \
  [llength $removed_cells]]

# The free clk_core tree and the scan_en tree: nets behind buffers and inverters only, back to the
# port, in the port's own polarity.
proc tree_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {$inversions % 2 ? "" : [$driver getName]}]
    }
    set inst [$driver getInst]
    switch -glob [master_of $inst] {
      sg13g2_buf_* {}
      sg13g2_inv_* {incr inversions}
      default {return ""}
    }
    set net [pin_net $inst A]
  }
  return ""
}

proc tree_nets {port} {
  set nets {}
  foreach net [[block] getNets] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![string match *dbBTerm* $driver]
        && [regexp {^sg13g2_(buf|inv)_} [master_of [$driver getInst]]] && [tree_of $net] eq $port} {
      lappend nets $net
    }
  }
  return $nets
}

# the nets of the free tree above a register, from its own clock net up
proc clock_ancestors {inst} {
  set nets {}
  set net [pin_net $inst CLK]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      break
    }
    set cell [$driver getInst]
    switch -glob [master_of $cell] {
      sg13g2_buf_* {
        lappend nets $net
        set net [pin_net $cell A]
      }
      sg13g2_inv_* {set net [pin_net $cell A]}
      sg13g2_slgcp_* - sg13g2_lgcp_* {set net [pin_net $cell CLK]}
      default {break}
    }
  }
  return $nets
}

set clock_nets [tree_nets $spare_clock_port]
set enable_nets [tree_nets $scan_enable_port]
puts [format "change: %d nets in the free %s tree, %d in the %s tree" [llength $clock_nets] $spare_clock_port \
  [llength $enable_nets] $scan_enable_port]

# the one input of a cell with one input and one output, such as a buffer, an inverter or a delay
# cell, or NULL
proc single_input {inst} {
  if {[[$inst getMaster] isSequential]} {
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

# functional registers of clk_core, for the spares' neighbours
set functional {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![is_spare $inst] && [$inst findITerm CLK] ne "NULL"
      && ![string match sg13g2_*lgcp_* [$master getName]] && ![string match sg13g2_dl* [$master getName]]
      && [clock_domain $inst] eq $spare_clock_port} {
    # back through buffers, inverters and delay cells: a register fed by a tie cell is no neighbour
    set data [pin_net $inst D]
    while {$data ne "NULL" && [net_driver $data] ne "NULL" && ![string match *dbBTerm* [net_driver $data]]
           && [single_input [[net_driver $data] getInst]] ne "NULL"} {
      set data [[single_input [[net_driver $data] getInst]] getNet]
    }
    if {$data ne "NULL" && [net_driver $data] ne "NULL" && ![string match *dbBTerm* [net_driver $data]]
        && [string match sg13g2_tie* [master_of [[net_driver $data] getInst]]]} {
      continue
    }
    lappend functional [list $inst {*}[centre $inst]]
  }
}
proc nearest_register {inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach entry $::functional {
    lassign $entry register rx ry
    set d [expr {hypot($rx - $x, $ry - $y)}]
    if {$d < $best_distance} {
      set best $register
      set best_distance $d
    }
  }
  return $best
}

# Regions on a grid of the core. Opening a region clocks its flops and their buffers, about 6 uW a
# flop in release 1.2's single branch, so a region of 20 to 30 flops stays well inside 0.25 mW, and a
# shut region costs its gate's clock pin, its enable register and the tap wire.
set spare_region_columns 4
set spare_region_rows 3
set spare_region_fanout 8
set spare_cluster_buffer sg13g2_buf_4
set spare_root_buffer sg13g2_buf_4

# the net of the free tree that a region's gate hangs on
proc tap_of {region} {
  return [pin_net [find_cell spare_gate_$region] CLK]
}

proc tap_arrival {region} {
  return [pin_arrival spare_gate_$region/CLK]
}
set core [[block] getCoreArea]
set region_width [expr {([$core xMax] - [$core xMin]) / double($spare_region_columns)}]
set region_height [expr {([$core yMax] - [$core yMin]) / double($spare_region_rows)}]
set regions [dict create]
foreach flop $spare_flops {
  lassign [centre $flop] x y
  set column [expr {min($spare_region_columns - 1, int(($x - [$core xMin]) / $region_width))}]
  set row [expr {min($spare_region_rows - 1, int(($y - [$core yMin]) / $region_height))}]
  dict lappend regions [expr {$row * $spare_region_columns + $column}] $flop
}

# clusters of at most a fanout limit's flops, by halving the longer side
proc clusters {flops limit} {
  if {[llength $flops] <= $limit} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [centre $flop] $axis] [$flop getName] $flop]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $limit] [clusters [lrange $sorted $half end] $limit]]
}

# A region of more flops than this is halved along its longer side, so that opening it stays inside
# the power bound with the delay buffers and wires that its branches need: a region of 24 flops on
# a tap high in the tree added 0.27 mW once opened. The halves beyond the grid's take new numbers.
set spare_region_limit 20
set next_region [expr {$spare_region_columns * $spare_region_rows}]
set split_regions [dict create]
dict for {region flops} $regions {
  if {[llength $flops] > $spare_region_limit} {
    lassign [clusters $flops [expr {([llength $flops] + 1) / 2}]] first second
    dict set split_regions $region $first
    dict set split_regions $next_region $second
    incr next_region
  } else {
    dict set split_regions $region $flops
  }
}
set regions $split_regions

# Clusters of flops whose neighbours' clocks arrive close together, so that one buffer suits all
proc clusters_by_arrival {flops limit} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [pin_arrival [[nearest_register $flop] getName]/CLK] [$flop getName] $flop]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set count [expr {int(ceil([llength $sorted] / double($limit)))}]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set result {}
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    lappend result [lrange $sorted $start [expr {$start + $size - 1}]]
  }
  return $result
}

# Clusters of flops whose neighbours' clocks arrive within a spread of each other, so that one
# buffer and the delay chain ahead of it suit them all; a cluster whose flops lie far apart is split
# by halving its longer side, so that its buffer's wires stay short. The root buffer keeps room under
# the fanout limit for a flop hung on it, so a region with more clusters takes a wider spread.
set spare_cluster_steps {{0.12 400.0} {0.2 400.0} {0.3 500.0} {0.45 600.0} {0.7 800.0} {1.0 1000.0} {10.0 1e6}}
set spare_root_clusters 5
# flops whose neighbour comes within this of the region's earliest hang on the early roots
set spare_early_spread 0.25
set spare_early_buffer sg13g2_buf_8
set spare_enable_clock_buffer sg13g2_buf_4
set spare_early_roots 2
# An early root drives a long wire from the tap, so it takes fewer flops than the fanout limit, to keep
# their clock edges under the sign-off's 150 ps at the typical corner. Six flops gave 181 ps in the
# derivative once the tree's leaves had come down to buf_2 and buf_4.
set spare_early_fanout 4
proc arrival_clusters {flops limit} {
  foreach step $::spare_cluster_steps {
    lassign $step ::spare_cluster_spread ::spare_cluster_reach
    set result [arrival_clusters_within $flops $limit]
    if {[llength $result] <= $::spare_root_clusters} {
      break
    }
  }
  return $result
}

proc flops_span {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc near_clusters {flops} {
  if {[llength $flops] <= 1 || [flops_span $flops] <= $::spare_cluster_reach} {
    return [list $flops]
  }
  set result {}
  foreach half [clusters $flops [expr {([llength $flops] + 1) / 2}]] {
    set result [concat $result [near_clusters $half]]
  }
  return $result
}

proc arrival_clusters_within {flops limit} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [pin_arrival [[nearest_register $flop] getName]/CLK] [$flop getName] $flop]
  }
  set groups {}
  set current {}
  set start 0.0
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lassign $entry arrival name flop
    if {[llength $current] == $limit || ([llength $current] > 0 && $arrival - $start > $::spare_cluster_spread)} {
      lappend groups $current
      set current {}
    }
    if {[llength $current] == 0} {
      set start $arrival
    }
    lappend current $flop
  }
  lappend groups $current
  set result {}
  foreach group $groups {
    set result [concat $result [near_clusters $group]]
  }
  return $result
}

# Each gate hangs on a net of the free tree above its region's neighbour registers, chosen so that
# the tap's arrival plus the gate and its branch comes nearest to the neighbours' own arrival, and so
# that a spare used beside a register shares most of its clock path. The enable register takes the
# leaf net of the tree nearest the gate, which comes after the tap, for the gating check's hold, and
# leaves the upper nets' room to the gates. The gate, its enable register and the branch's root
# buffer sit at the tap's nearest pin, so that only a short wire toggles while
# the region is shut, and the long wires behind the gate cost nothing.
set spare_tap_fanout 8
set spare_tap_reach 1000.0
# The top of the tree spans the core, and a gate on it would slow the clock's edges at its far end;
# the third level of the tree's own nets spans up to 710 um in release 1.2 and stays in reach. The
# root net is never taken, even where it spans less: its load would reach every register's clock,
# and a gate so early needs a long delay chain, which scales across corners unlike the tree.
set spare_tap_span 800.0
# Up to six gates share a tap: the upper levels of the tree have few nets, and regions whose
# neighbours are clocked early need them.
set spare_tap_share 6
# The cost of a gate's distance from its region, in ns a micron: its root buffer's long wire toggles
# once the region is opened, and its far flops get later.
set spare_tap_distance_cost 0.0002
# The sign-off holds clock edges to 0.15 ns at the typical corner. A tap takes one more pin, so
# only nets well inside that at the slow corner qualify.
set spare_tap_slew 0.17
set tapped_nets [dict create]
set bad_taps [dict create]
# a net whose gates' routed edges came out too slow takes one gate fewer
set tap_caps [dict create]
proc tap_cap {name} {
  return [expr {[dict exists $::tap_caps $name] ? [dict get $::tap_caps $name] : $::spare_tap_share}]
}
set spare_branch_guess 0.7
set spare_trim_half_step 0.04
set spare_tap_share_cost 0.1
set region_gates [dict create]
set clock_net_names [dict create]
# taps on the tree builder's own nets, never on the delay chains of the macros' and port registers'
# clocks, whose balance they would upset
set trunk_nets {}
set leaf_nets {}
set strong_leaf_nets {}
# the enable registers' clock buffer on each tap net
set enable_clock_buffers [dict create]
set enable_clock_count 0
proc enable_clock_buffer {tap point} {
  set name [$tap getName]
  if {[dict exists $::enable_clock_buffers $name]} {
    return [dict get $::enable_clock_buffers $name]
  }
  lassign $point x y
  set index [incr ::enable_clock_count]
  set buffer [add_cell $::spare_enable_clock_buffer spare_enable_clock_$index $x $y]
  set net [add_net spare_enable_clock_${index}_net]
  attach $buffer A $tap
  attach $buffer X $net
  dict set ::enable_clock_buffers $name $buffer
  return $buffer
}

# an enable clock buffer left with no register goes
proc drop_enable_clock {net} {
  if {![string match spare_enable_clock_* [$net getName]] || [net_loads $net] > 0} {
    return
  }
  set driver [net_driver $net]
  set buffer [$driver getInst]
  set tap [pin_net $buffer A]
  dict unset ::enable_clock_buffers [$tap getName]
  touch $tap
  odb::dbInst_destroy $buffer
  dict unset ::touched_nets [$net getName]
  odb::dbNet_destroy $net
}
# Each net's edges as released, on extracted wires, read when the first region chooses, before any
# gate joins a net: once one does, its wires are estimated until routed, and the estimates run slow.
set released_slew [dict create]
foreach net $clock_nets {
  if {[string match clknet_* [$net getName]]} {
    lappend trunk_nets $net
    dict set clock_net_names [$net getName] 1
  }
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaf_nets $net
    if {[regexp {^sg13g2_buf_(4|8|16)$} [master_of [[net_driver $net] getInst]]]} {
      lappend strong_leaf_nets $net
    }
  }
}
dict for {region flops} $regions {
  set buffers {}
  set index 0
  set groups {}
  # The flops of the earliest neighbours hang straight on up to two early root buffers beside the
  # gate, two stages from the tap; the rest are clustered behind the root buffer, three stages from
  # it. The gate drives only these buffers, beside it, since its own output is weak.
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [pin_arrival [[nearest_register $flop] getName]/CLK] [$flop getName] $flop]
  }
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
  set region_earliest [lindex $keyed 0 0]
  set early_flops {}
  set rest {}
  foreach entry $keyed {
    lassign $entry arrival name flop
    if {[llength $early_flops] < $spare_early_roots * $spare_early_fanout
        && [llength $early_flops] < [llength $keyed] - 1 && $arrival < $region_earliest + $spare_early_spread} {
      lappend early_flops $flop
    } else {
      lappend rest $flop
    }
  }
  foreach cluster [arrival_clusters $rest $spare_region_fanout] {
    lassign [member_point $cluster] x y
    set buffer [add_cell $spare_cluster_buffer spare_delay_${region}_$index $x $y]
    set net [add_net spare_clock_${region}_$index]
    attach $buffer X $net
    set cluster_neighbours {}
    foreach flop $cluster {
      attach $flop CLK $net
      lappend cluster_neighbours [nearest_register $flop]
    }
    lappend buffers $buffer
    lappend groups [list $buffer $cluster $cluster_neighbours]
    incr index
  }
  lassign [member_point $buffers] x y
  set root [add_cell $spare_root_buffer spare_delay_$region $x $y]
  set root_net [add_net spare_clock_${region}_root]
  attach $root X $root_net
  foreach buffer $buffers {
    attach $buffer A $root_net
  }
  set gate [add_cell sg13g2_slgcp_1 spare_gate_$region $x $y]
  set gated [add_net spare_clock_$region]
  attach $gate GCLK $gated
  attach $root A $gated
  set early {}
  if {[llength $early_flops] > 0} {
    set part 0
    foreach chunk [clusters $early_flops $spare_early_fanout] {
      set buffer [add_cell $spare_early_buffer spare_delay_${region}_early$part $x $y]
      set early_net [add_net spare_clock_${region}_early$part]
      attach $buffer A $gated
      attach $buffer X $early_net
      set early_neighbours {}
      foreach flop $chunk {
        attach $flop CLK $early_net
        lappend early_neighbours [nearest_register $flop]
      }
      lappend groups [list $buffer $chunk $early_neighbours]
      lappend early $buffer
      incr part
    }
  }
  set enable [add_cell sg13g2_dfrbpq_1 spare_enable_$region $x $y]
  set low [add_cell sg13g2_tielo spare_enable_${region}_lo $x $y]
  set high [add_cell sg13g2_tiehi spare_enable_${region}_hi $x $y]
  set low_net [add_net spare_enable_${region}_lo_net]
  set high_net [add_net spare_enable_${region}_hi_net]
  attach $low L_LO $low_net
  attach $high L_HI $high_net
  attach $enable D $low_net
  attach $enable RESET_B $high_net
  set enable_net [add_net spare_enable_${region}_net]
  attach $enable Q $enable_net
  attach $gate GATE $enable_net
  set neighbours {}
  foreach flop $flops {
    lappend neighbours [nearest_register $flop]
  }
  dict set region_gates $region [list $gate $enable $flops $neighbours [concat [list $root $low $high] $early] [list $x $y] $groups]
}

proc nearest_pin_point {net location} {
  set best ""
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    set point [centre [$iterm getInst]]
    set d [distance $point $location]
    if {$d < $best_distance} {
      set best $point
      set best_distance $d
    }
  }
  return $best
}

proc move_cell {inst point} {
  lassign $point x y
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  dict set ::wanted_places [$inst getName] [list [expr {int($x)}] [expr {int($y)}]]
}

proc region_arrivals {region} {
  lassign [dict get $::region_gates $region] gate enable flops neighbours
  set spare_sum 0.0
  foreach flop $flops {
    set spare_sum [expr {$spare_sum + [pin_arrival [$flop getName]/CLK]}]
  }
  set target_sum 0.0
  foreach register $neighbours {
    set target_sum [expr {$target_sum + [pin_arrival [$register getName]/CLK]}]
  }
  return [list [expr {$spare_sum / [llength $flops]}] [expr {$target_sum / [llength $neighbours]}] \
    [tap_arrival $region]]
}

# the tap whose arrival comes nearest to the wanted one, and rather before it than after
# the larger side of the box round a net's pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
}

# the slowest edge at the net's loads
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Every net within reach of the region competes, by how far its arrival misses the wanted one (ten
# times as much when it comes after it), by its distance from the region, and by the share of the
# region's neighbours that it clocks.
proc choose_tap {region wanted} {
  set tap [choose_tap_within $region $wanted $::spare_tap_reach]
  if {$tap ne "NULL"} {
    return $tap
  }
  error "change: no tap with room within $::spare_tap_reach um of spare region $region"
}

proc choose_tap_within {region wanted reach} {
  lassign [dict get $::region_gates $region] gate enable flops neighbours
  set candidates [dict create]
  foreach register $neighbours {
    foreach net [clock_ancestors $register] {
      if {[dict exists $::clock_net_names [$net getName]]} {
        dict incr candidates [$net getName]
      }
    }
  }
  foreach net $::trunk_nets {
    if {![dict exists $candidates [$net getName]]} {
      dict set candidates [$net getName] 0
    }
  }
  set current [tap_of $region]
  set best NULL
  set best_cost 1e18
  dict for {name count} $candidates {
    set net [[block] findNet $name]
    # a gate, and the enable registers' clock buffer where the net has none yet
    set room [expr {$net eq $current ? 0 : ([dict exists $::enable_clock_buffers $name] ? 1 : 2)}]
    if {![dict exists $::released_slew $name]} {
      dict set ::released_slew $name [net_slew $net]
    }
    if {[string match clknet_0_* $name] || [net_loads $net] + $room > $::spare_tap_fanout
        || [net_span $net] > $::spare_tap_span || ($net ne $current && [dict get $::released_slew $name] > $::spare_tap_slew)
        || ($net ne $current && [dict exists $::tapped_nets $name] && [dict get $::tapped_nets $name] >= [tap_cap $name])
        || [dict exists $::bad_taps $name]
        || [set gap [distance [nearest_pin_point $net [lindex [dict get $::region_gates $region] 5]] \
              [lindex [dict get $::region_gates $region] 5]]] > [dbu $reach]} {
      continue
    }
    set arrival [pin_arrival [[[net_driver $net] getInst] getName]/X]
    set miss [expr {$arrival - $wanted}]
    set cost [expr {($miss > 0 ? 10.0 * $miss : -$miss) + $::spare_tap_share_cost * (1.0 - double($count) / [llength $neighbours])
                    + $::spare_tap_distance_cost * [um $gap]}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# each spare flop's lateness against its neighbour, and each cluster's latest
proc flop_offset {flop neighbour} {
  return [expr {[pin_arrival [$flop getName]/CLK] - [pin_arrival [$neighbour getName]/CLK]}]
}

proc flop_offset_fast {flop neighbour} {
  return [expr {[pin_arrival_fast [$flop getName]/CLK] - [pin_arrival_fast [$neighbour getName]/CLK]}]
}

proc cluster_offsets {region} {
  set offsets {}
  foreach group [lindex [dict get $::region_gates $region] 6] {
    lassign $group buffer flops neighbours
    set latest -1e9
    foreach flop $flops neighbour $neighbours {
      set latest [expr {max($latest, [flop_offset $flop $neighbour])}]
    }
    lappend offsets $latest
  }
  return $offsets
}

proc flop_offsets {region} {
  set offsets {}
  foreach group [lindex [dict get $::region_gates $region] 6] {
    lassign $group buffer flops neighbours
    foreach flop $flops neighbour $neighbours {
      lappend offsets [flop_offset $flop $neighbour]
    }
  }
  return $offsets
}

proc hang_gate {region tap} {
  lassign [dict get $::region_gates $region] gate enable flops neighbours others centre_point
  if {[tap_of $region] eq $tap} {
    return
  }
  if {[tap_of $region] ne "NULL"} {
    dict incr ::tapped_nets [[tap_of $region] getName] -1
  }
  dict incr ::tapped_nets [$tap getName]
  puts [format "change: spare region %s on %s, %.3f ns" $region [$tap getName] \
    [pin_arrival [[[net_driver $tap] getInst] getName]/X]]
  # the tap's nearest pin is found before the gate joins it, or the gate would find itself
  if {[pin_net $gate CLK] ne "NULL"} {
    [$gate findITerm CLK] disconnect
  }
  set point [nearest_pin_point $tap $centre_point]
  attach $gate CLK $tap
  foreach inst [concat [list $gate $enable] $others] {
    move_cell $inst $point
  }
  # The enable registers of the regions on one tap take their clock from one small buffer on that
  # tap, beside the first of their gates, and sit beside it: the tap gives one pin to them all, and
  # their clock pins see a sharp edge.
  set buffer [enable_clock_buffer $tap $point]
  if {[pin_net $enable CLK] ne "NULL"} {
    set old [pin_net $enable CLK]
    attach $enable CLK [pin_net $buffer X]
    drop_enable_clock $old
  } else {
    attach $enable CLK [pin_net $buffer X]
  }
  move_cell $enable [centre $buffer]
  attach $gate SCE [nearest_net $::enable_nets $point 1]
}

proc nearest_net {nets location room} {
  set best NULL
  set best_distance 1e18
  foreach net $nets {
    if {[net_loads $net] + $room > $::spare_tap_fanout} {
      continue
    }
    set d [distance [nearest_pin_point $net $location] $location]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "change: no net with room near $location"
  }
  return $best
}

# A first build with a guessed branch delay against the region's earliest neighbour. Then each region
# takes the tap that brings its latest spare flop to its neighbour, and delay buffers go ahead of the clusters and then the flops that
# are early, one at a time, until each flop is within half a buffer of its neighbour's clock.
# The regions whose neighbours are clocked earliest choose first, since the tree's upper nets are few.
set keyed {}
dict for {region entry} $region_gates {
  set earliest 1e9
  foreach register [lindex $entry 3] {
    set earliest [expr {min($earliest, [pin_arrival [$register getName]/CLK])}]
  }
  lappend keyed [list $earliest $region]
}
set ordered [dict create]
foreach pair [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
  lassign $pair earliest region
  dict set ordered $region [dict get $region_gates $region]
}
set region_gates $ordered
foreach pair [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
  lassign $pair earliest region
  hang_gate $region [choose_tap $region [expr {$earliest - $spare_branch_guess}]]
}
set spare_trim_buffer sg13g2_buf_1
# Where a branch needs more delay than a delay cell gives, a delay cell goes in for five or six small
# buffers: once the region is opened it toggles about as much as one of them.
set spare_coarse_buffer sg13g2_dlygate4sd3_1
set spare_coarse_slow 0.65
set spare_coarse_fast 0.3
# and a smaller delay cell for two or three of them
set spare_medium_buffer sg13g2_dlygate4sd1_1
set spare_medium_slow 0.3
set spare_medium_fast 0.12
# the delay cell or small buffer for a lateness to make up, slow or fast
proc trim_cell {offset corner} {
  set coarse [expr {$corner eq "slow" ? $::spare_coarse_slow : $::spare_coarse_fast}]
  set medium [expr {$corner eq "slow" ? $::spare_medium_slow : $::spare_medium_fast}]
  if {$offset < -$coarse} {
    return $::spare_coarse_buffer
  } elseif {$offset < -$medium} {
    return $::spare_medium_buffer
  }
  return $::spare_trim_buffer
}
set spare_trim_rounds 40
set trim_count 0

# a delay buffer ahead of one pin, placed at that pin's cell
proc trim {pin {master ""}} {
  if {$master eq ""} {
    set master $::spare_trim_buffer
  }
  lassign [split $pin /] name pin_name
  set load [[block] findInst $name]
  touch [pin_net $load $pin_name]
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
    -buffer_name spare_trim_$::trim_count -net_name spare_trim_net_$::trim_count
  set buffer [[net_driver [pin_net $load $pin_name]] getInst]
  move_cell $buffer [centre $load]
  incr ::trim_count
}

for {set round 0} {$round < $spare_trim_rounds} {incr round} {
  set inserted 0
  dict for {region entry} $region_gates {
    foreach group [lindex $entry 6] offset [cluster_offsets $region] {
      # the early roots stay next to the gate, with nothing between
      if {$offset < -$spare_trim_half_step && ![string match *_early* [[lindex $group 0] getName]]} {
        trim [[lindex $group 0] getName]/A [trim_cell $offset slow]
        incr inserted
      }
    }
  }
  if {$inserted == 0} {
    break
  }
}
for {set round 0} {$round < $spare_trim_rounds} {incr round} {
  set inserted 0
  dict for {region entry} $region_gates {
    foreach group [lindex $entry 6] {
      lassign $group buffer flops neighbours
      foreach flop $flops neighbour $neighbours {
        set offset [flop_offset $flop $neighbour]
        if {$offset < -$spare_trim_half_step} {
          trim [$flop getName]/CLK [trim_cell $offset slow]
          incr inserted
        }
      }
    }
  }
  if {$inserted == 0} {
    break
  }
}
puts "change: $trim_count delay buffers ahead of spare clusters and flops"


# Link port registers. Release 1.2's tree left them up to 0.578 ns from the link clock's mean; each
# leaf net's port registers get one shared chain of small buffers ahead of their clock pins, as
# Agadez-TM SP's tree stage gives them.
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set link_buffer sg13g2_buf_2
set link_step 0.13
# The chains stop short of the mean, well inside half the port skew limit, because in shift mode
# the same registers take clk_core and each step of delay comes off their hold margin there.
set link_short 0.12
set link_report [open $report_dir/change_link_port_clock.txt w]
set link_root [pin_net [unit_inst u_link_clk_mux u_mux] X]
proc clock_source_net {inst} {
  set net [pin_net $inst CLK]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return [$net getName]
    }
    set cell [$driver getInst]
    switch -glob [master_of $cell] {
      sg13g2_*lgcp_* {set net [pin_net $cell CLK]}
      sg13g2_buf_* - sg13g2_inv_* {set net [pin_net $cell A]}
      default {return [$net getName]}
    }
  }
  return ""
}

set link_clock_pins {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && ![string match sg13g2_*lgcp_* [$master getName]]
      && [clock_source_net $inst] eq [$link_root getName]} {
    lappend link_clock_pins [$inst getName]/CLK
  }
}
set link_groups [dict create]
foreach name [link_port_registers] {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [clock_source_net $inst] eq [$link_root getName]} {
    dict lappend link_groups [[pin_net $inst CLK] getName] $name
  }
}
set link_mean [mean_arrival $link_clock_pins]
set link_delay_count 0
puts $link_report [format "link registers %d, port registers %d on %d leaf nets, mean %.3f ns, step %.2f ns" \
  [llength $link_clock_pins] [llength [concat {*}[dict values $link_groups]]] [dict size $link_groups] $link_mean $link_step]
puts $link_report [format "%-52s %9s %8s" register before_ns buffers]
if {!$link_port_balance} {
  dict for {leaf names} $link_groups {
    set pins {}
    foreach name $names {
      lappend pins $name/CLK
    }
    set steps [expr {int(round(($link_mean - $link_short - [mean_arrival $pins]) / $link_step))}]
    foreach name $names {
      puts $link_report [format "%-52s %9.3f %8d" $name [pin_arrival $name/CLK] $steps]
    }
    for {set k 0} {$k < $steps} {incr k} {
      set net [[block] findNet $leaf]
      touch $net
      insert_buffer -buffer_cell $link_buffer -load_pins [get_pins $pins] \
        -buffer_name link_port_delay_$link_delay_count -net_name link_port_delay_net_$link_delay_count
      incr link_delay_count
    }
  }
}
set link_worst 0.0
set link_mean_after [mean_arrival $link_clock_pins]
puts $link_report [format "%-52s %9s %9s" register after_ns mean_ns]
dict for {leaf names} $link_groups {
  foreach name $names {
    set arrival [pin_arrival $name/CLK]
    set link_worst [expr {max($link_worst, abs($arrival - $link_mean_after))}]
    puts $link_report [format "%-52s %9.3f %9.3f" $name $arrival $link_mean_after]
  }
}
puts $link_report [format "buffers %d, worst offset %.3f ns, new wires estimated" $link_delay_count $link_worst]
close $link_report
puts [format "change: %d link delay buffers, worst port register %.3f ns off the link mean" $link_delay_count $link_worst]

# New cells are legalized beside their logic with every released cell locked in place, and the
# changed nets are routed again with the rest kept.
proc legalize_and_route {drc_report} {
  detailed_placement
  set moved {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::placed_before $name]
        && [dict get $::placed_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved "$name [master_of $inst] [$inst getPlacementStatus] [dict get $::placed_before $name] [$inst getLocation]"
    }
  }
  if {[llength $moved] > 0} {
    error "change: [llength $moved] cells of the release moved: [lrange $moved 0 4]"
  }
  global_connect
  foreach name [dict keys $::touched_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1 {*}$::env(DRT_ARGS)
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $::build_dir/8_change.spef
  read_spef $::build_dir/8_change.spef
}
legalize_and_route $report_dir/change_drc.rpt

# The estimates of the new clock wires miss the routed ones by some tens of picoseconds a stage, so
# the spare flops are trimmed again on the extracted wires: a delay buffer ahead of each early flop,
# and the last one taken out ahead of each late flop that has one of its own.
proc own_trim {flop} {
  set net [pin_net $flop CLK]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return NULL
  }
  set inst [$driver getInst]
  if {[string match spare_trim_* [$inst getName]] && [net_loads $net] == 1} {
    return $inst
  }
  return NULL
}

# a branch buffer, and the delay buffers ahead of it, left with no load once its last flop moved up
set dropped [dict create]
proc drop_unloaded {net} {
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^spare_(delay|trim)_} [$inst getName]]} {
      return
    }
    set input [pin_net $inst A]
    touch $input
    dict set ::dropped $inst 1
    odb::dbInst_destroy $inst
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    set net $input
  }
}

# The trial connection of each spare flop, made as the spare check makes it: its neighbour's Q into
# the spare's D and the spare's Q into the neighbour's D, on estimated wires, in batches that use
# each neighbour once, then undone. Gives each spare flop's hold slack in and out, the worse of the
# two corners (the fast one), or empty slacks where a path is under an exception.
proc hold_slack {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay min]
  if {[llength $ends] == 0 || ![[lindex $ends 0] is_check]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc trial_holds {} {
  set holds [dict create]
  set batches {}
  set taken [dict create]
  dict for {region entry} $::region_gates {
    foreach flop [lindex $entry 2] register [lindex $entry 3] {
      set name [$register getName]
      set index [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]
      dict set taken $name [expr {$index + 1}]
      if {$index == [llength $batches]} {
        lappend batches {}
      }
      lset batches $index [concat [lindex $batches $index] [list [list $flop $register]]]
    }
  }
  set count 0
  foreach batch $batches {
    set undo {}
    foreach pair $batch {
      lassign $pair flop register
      set spare_d [$flop findITerm D]
      set spare_q [$flop findITerm Q]
      set register_d [$register findITerm D]
      lappend undo [list $spare_d [$spare_d getNet] $spare_q [$spare_q getNet] $register_d [$register_d getNet]]
      $spare_d disconnect
      $spare_d connect [pin_net $register Q]
      set trial [odb::dbNet_create [block] spare_hold_trial_[incr count]]
      $register_d disconnect
      $register_d connect $trial
      if {[$spare_q getNet] ne "NULL"} {
        $spare_q disconnect
      }
      $spare_q connect $trial
      est::estimate_parasitic_net [get_nets -of_objects [get_pins [$register getName]/Q]]
      est::estimate_parasitic_net [get_nets -of_objects [get_pins [$flop getName]/Q]]
    }
    foreach pair $batch {
      lassign $pair flop register
      dict set holds [$flop getName] [list \
        [hold_slack [get_pins [$register getName]/CLK] [get_pins [$flop getName]/D]] \
        [hold_slack [get_pins [$flop getName]/CLK] [get_pins [$register getName]/D]]]
    }
    foreach entry $undo {
      lassign $entry spare_d spare_d_net spare_q spare_q_net register_d register_d_net
      set trial [$spare_q getNet]
      $spare_q disconnect
      $register_d disconnect
      odb::dbNet_destroy $trial
      foreach {iterm net} [list $register_d $register_d_net $spare_d $spare_d_net $spare_q $spare_q_net] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        if {$net ne "NULL"} {
          $iterm connect $net
        }
      }
    }
  }
  return $holds
}

set spare_refine_rounds 8
set spare_retap_rounds 4
set spare_retap_late 0.08
# a tap whose routed edge at the gate is slower than this is given up for another
set spare_tap_slew_routed 0.2
# A region is tapped again on its slow-corner arrivals, where the branches' delays are largest. Each
# flop is then trimmed on its fast-corner arrivals: the hold windows of the trial connections are a
# third as wide there, and the small delay buffers of the branches slow down less from the slow
# corner to the fast one than the tree does, so a flop set at the slow corner comes late at the fast.
set spare_trim_aim 0.02
set spare_trim_fast_step 0.045
set spare_trim_fast_aim -0.01
set spare_trim_fast_half_step 0.02
# Within half a step a flop's own delay buffer is resized: the larger one is a few picoseconds faster.
set spare_trim_fine 0.006
set spare_move_reach 200.0
set spare_move_fanout 6
set spare_trim_fast_buffer sg13g2_buf_2
for {set round 0} {$round < $spare_refine_rounds} {incr round} {
  set holds [trial_holds]
  global_route -start_incremental
  set added 0
  set taken 0
  set tapped 0
  set resized 0
  # On each net whose gates' edges are too slow, the gate with the slowest edge alone leaves, and
  # the net takes one gate fewer from then on.
  set leaving [dict create]
  set slowest [dict create]
  dict for {region entry} $region_gates {
    set slew [get_property [get_pins [[lindex $entry 0] getName]/CLK] slew_max]
    set name [[tap_of $region] getName]
    if {$slew > $spare_tap_slew_routed && (![dict exists $slowest $name] || $slew > [lindex [dict get $slowest $name] 1])} {
      dict set slowest $name [list $region $slew]
    }
  }
  dict for {name pair} $slowest {
    dict set leaving [lindex $pair 0] 1
    dict set tap_caps $name [expr {[dict get $tapped_nets $name] - 1}]
    if {[dict get $tap_caps $name] <= 0} {
      dict set bad_taps $name 1
    }
  }
  dict for {region entry} $region_gates {
    if {$round < $spare_retap_rounds} {
      set gate [lindex $entry 0]
      set latest [expr {[tcl::mathfunc::max {*}[flop_offsets $region]] - $spare_trim_aim}]
      set slew [get_property [get_pins [$gate getName]/CLK] slew_max]
      if {[dict exists $leaving $region]} {
        puts [format "change: spare region %s gives up %s, %.3f ns edge at the gate" $region \
          [[tap_of $region] getName] $slew]
        if {![catch {choose_tap $region [expr {[tap_arrival $region] - max(0.0, $latest)}]} tap]} {
          hang_gate $region $tap
          incr tapped
          continue
        }
        puts "change: spare region $region keeps its tap, [format %.3f $slew] ns at the gate, for want of another"
      }
      if {$latest > $spare_retap_late} {
        # only an earlier tap is taken
        set tap [choose_tap $region [expr {[tap_arrival $region] - $latest}]]
        if {$tap ne [tap_of $region] && [pin_arrival [[[net_driver $tap] getInst] getName]/X]
            < [pin_arrival [[[net_driver [tap_of $region]] getInst] getName]/X] - 0.02} {
          hang_gate $region $tap
          incr tapped
          continue
        }
      }
    }
    foreach group [lindex $entry 6] {
      lassign $group buffer flops neighbours
      # A cluster whose flops are all late gives up the last delay buffer ahead of its own buffer.
      if {[dict exists $dropped $buffer]} {
        continue
      }
      set earliest_offset 1e9
      foreach flop $flops neighbour $neighbours {
        set window [dict get $holds [$flop getName]]
        if {[llength $window] == 2 && [lindex $window 0] ne "" && [lindex $window 1] ne ""} {
          set earliest_offset [expr {min($earliest_offset, ([lindex $window 1] - [lindex $window 0]) / 2.0)}]
        } else {
          set earliest_offset [expr {min($earliest_offset, [flop_offset_fast $flop $neighbour] - $spare_trim_fast_aim)}]
        }
      }
      # a cluster whose flops are all early takes one delay ahead of its own buffer, for them all
      set latest_offset -1e9
      foreach flop $flops neighbour $neighbours {
        set window [dict get $holds [$flop getName]]
        if {[llength $window] == 2 && [lindex $window 0] ne "" && [lindex $window 1] ne ""} {
          set latest_offset [expr {max($latest_offset, ([lindex $window 1] - [lindex $window 0]) / 2.0)}]
        } else {
          set latest_offset [expr {max($latest_offset, [flop_offset_fast $flop $neighbour] - $spare_trim_fast_aim)}]
        }
      }
      if {$latest_offset < -$spare_trim_fast_half_step && [llength $flops] > 1
          && ![string match *_early* [$buffer getName]]} {
        trim [$buffer getName]/A [trim_cell $latest_offset fast]
        incr added
        continue
      }
      set ahead [net_driver [pin_net $buffer A]]
      if {$earliest_offset > $spare_trim_fast_half_step && $ahead ne "NULL" && ![string match *dbBTerm* $ahead]
          && [string match spare_trim_* [[$ahead getInst] getName]] && [net_loads [pin_net $buffer A]] == 1} {
        set last [$ahead getInst]
        set upstream [pin_net $last A]
        set own_net [pin_net $last X]
        touch $upstream
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upstream
        odb::dbInst_destroy $last
        dict unset touched_nets [$own_net getName]
        odb::dbNet_destroy $own_net
        incr taken
        continue
      }
      foreach flop $flops neighbour $neighbours {
        # lateness against the middle of the trial connection's hold window, or against the
        # neighbour's clock where no window was timed
        set window [dict get $holds [$flop getName]]
        if {[llength $window] == 2 && [lindex $window 0] ne "" && [lindex $window 1] ne ""} {
          set offset [expr {([lindex $window 1] - [lindex $window 0]) / 2.0}]
        } else {
          set offset [expr {[flop_offset_fast $flop $neighbour] - $spare_trim_fast_aim}]
        }
        if {$offset < -$spare_medium_fast} {
          trim [$flop getName]/CLK [trim_cell $offset fast]
          incr added
        } elseif {$offset < -$spare_trim_fast_half_step} {
          set count [expr {max(1, int(round(-$offset / $spare_trim_fast_step)))}]
          for {set k 0} {$k < $count} {incr k} {
            trim [$flop getName]/CLK
            incr added
          }
        } elseif {$offset > $spare_trim_fast_half_step && [set last [own_trim $flop]] ne "NULL"} {
          set upstream [pin_net $last A]
          set own_net [pin_net $last X]
          touch $upstream
          [$flop findITerm CLK] disconnect
          [$flop findITerm CLK] connect $upstream
          odb::dbInst_destroy $last
          dict unset touched_nets [$own_net getName]
          odb::dbNet_destroy $own_net
          incr taken
        } elseif {$offset > $spare_trim_fast_half_step} {
          # A late flop without a buffer of its own moves up to its buffer's input: a net of the
          # branch's large buffers with room, or one of a cluster's delay chain, which then drives
          # the next buffer of the chain and at most one more flop, and only where the new driver
          # stands near the flop, so that its clock edge stays sharp.
          set driver [net_driver [pin_net $flop CLK]]
          if {$driver ne "NULL" && ![string match *dbBTerm* $driver]
              && [regexp {^sg13g2_buf_} [master_of [$driver getInst]]]} {
            set upstream [pin_net [$driver getInst] A]
            set source [net_driver $upstream]
            if {$source ne "NULL" && ![string match *dbBTerm* $source]
                && ([net_loads [pin_net $flop CLK]] > 1 || [string match spare_delay_* [[$driver getInst] getName]])
                && [um [distance [centre [$source getInst]] [centre $flop]]] <= $spare_move_reach
                && (([net_loads $upstream] < $spare_move_fanout
                     && [regexp {^sg13g2_buf_(8|16)$} [master_of [$source getInst]]])
                    || ([net_loads $upstream] < 3 && [string match spare_trim_* [[$source getInst] getName]]))} {
              set old [pin_net $flop CLK]
              touch $old
              touch $upstream
              [$flop findITerm CLK] disconnect
              [$flop findITerm CLK] connect $upstream
              drop_unloaded $old
              incr taken
            }
          }
        } elseif {abs($offset) > $spare_trim_fine && [set last [own_trim $flop]] ne "NULL"
                  && [master_of $last] in [list $spare_trim_buffer $spare_trim_fast_buffer]} {
          # inside half a step: the flop's own delay buffer takes the faster or the slower size
          set want [expr {$offset > 0 ? $spare_trim_fast_buffer : $spare_trim_buffer}]
          if {[master_of $last] ne $want} {
            $last swapMaster [[ord::get_db] findMaster $want]
            touch [pin_net $last A]
            touch [pin_net $last X]
            incr resized
          }
        }
      }
    }
  }
  puts "change: refinement $round, $tapped regions tapped again, $added delay buffers added, $taken taken out and $resized resized"
  if {$added == 0 && $taken == 0 && $tapped == 0 && $resized == 0} {
    global_route -end_incremental
    break
  }
  legalize_and_route $report_dir/change_drc.rpt
}
# The sign-off holds clock edges to 150 ps at the typical corner. A spare flop whose edge at the slow
# corner, on extracted wires, is slower than this gets the next larger driver: a cluster buffer with
# trims spread over its cluster reached 156 ps in the derivative.
set spare_flop_slew 0.17
set driver_step {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set drivers [dict create]
foreach flop $spare_flops {
  if {[get_property [get_pins [$flop getName]/CLK] slew_max] > $spare_flop_slew} {
    set driver [[net_driver [pin_net $flop CLK]] getInst]
    if {[dict exists $driver_step [master_of $driver]]} {
      dict set drivers [$driver getName] $driver
    }
  }
}
if {[dict size $drivers] > 0} {
  global_route -start_incremental
  dict for {name driver} $drivers {
    $driver swapMaster [[ord::get_db] findMaster [dict get $driver_step [master_of $driver]]]
    touch [pin_net $driver A]
    touch [pin_net $driver X]
  }
  legalize_and_route $report_dir/change_drc.rpt
}
puts "change: [dict size $drivers] drivers of spare flops made larger for their clock edges"

set region_report [open $report_dir/change_spare_regions.txt w]
puts $region_report [format "%-14s %6s %8s %-26s %-22s %8s %8s %8s %8s" region flops clusters tap test_enable \
  tap_ns spare_ns earliest latest]
dict for {region entry} $region_gates {
  lassign $entry gate enable flops neighbours
  lassign [region_arrivals $region] spare target tap
  set offsets [flop_offsets $region]
  puts $region_report [format "%-14s %6d %8d %-26s %-22s %8.3f %8.3f %8.3f %8.3f" spare_gate_$region [llength $flops] \
    [llength $offsets] [[tap_of $region] getName] [[pin_net $gate SCE] getName] $tap $spare \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts $region_report "earliest and latest: spare flops' clock arrival against their neighbour registers', slow corner, extracted wires"
close $region_report
set flop_report [open $report_dir/change_spare_flops.txt w]
puts $flop_report [format "%-14s %-14s %-52s %8s %8s %8s %8s %8s %8s" flop region neighbour spare_ns register_ns offset \
  spare_fast register_fast offset_fast]
dict for {region entry} $region_gates {
  foreach group [lindex $entry 6] {
    lassign $group buffer flops neighbours
    foreach flop $flops neighbour $neighbours {
      puts $flop_report [format "%-14s %-14s %-52s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" [$flop getName] spare_gate_$region \
        [$neighbour getName] [pin_arrival [$flop getName]/CLK] [pin_arrival [$neighbour getName]/CLK] \
        [flop_offset $flop $neighbour] [pin_arrival_fast [$flop getName]/CLK] [pin_arrival_fast [$neighbour getName]/CLK] \
        [flop_offset_fast $flop $neighbour]]
    }
  }
}
puts $flop_report "functional mode, extracted wires: slow corner with the late derate, fast corner with the early derate"
close $flop_report
puts "change: [dict size $region_gates] spare regions"
set moved 0
set rerouted [dict size $touched_nets]
place_fill
dict for {name status} $status_before {
  set inst [[block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose
check_spares $report_dir/spares.txt

set record [open $report_dir/change_cells.txt w]
set present [dict create]
set added {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $placed_before $name] && ![is_filler $inst]} {
    lappend added $inst
  }
}
set removed {}
foreach name [dict keys $placed_before] {
  if {![dict exists $present $name]} {
    lappend removed $name
  }
}
puts $record [format "added %d\nremoved %d\nmoved %d\nnets_touched %d" [llength $added] [llength $removed] \
  $moved $rerouted]
foreach inst $added {
  set name [$inst getName]
  set shift 0.0
  if {[dict exists $wanted_places $name]} {
    set shift [um [distance [$inst getLocation] [dict get $wanted_places $name]]]
  }
  puts $record [format "added %-28s %-22s %8.1f um from its place" $name [master_of $inst] $shift]
}
foreach name $removed {
  puts $record "removed $name"
}
close $record
save_stage 8_change

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_masters $decap_masters] $build_dir/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
