# A chain's last leading falling-edge flop hands its bit to the first rising-edge flop in the
# same cycle, so it adds no cycle. Registers keep their synthesis type in their names
# ($_DFF_N..., $_DFFE_N... for a falling edge).
set report [lindex $argv 0]
if {![file exists $report]} {
  puts stderr "missing input: $report"
  exit 1
}
set stream [open $report]
set chain ""
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+):} $line -> chain]} {
    set rising($chain) 0
    set falling($chain) 0
    continue
  }
  if {$chain eq "" || ![regexp {^  (\S+)} $line -> name] || $name in {lockup last}} {
    continue
  }
  if {[regexp {\$_[A-Z]*DFF[A-Z]*_N} $name]} {
    if {$rising($chain) > 0} {
      puts stderr "chain $chain: falling-edge flop $name after a rising-edge one"
      exit 1
    }
    incr falling($chain)
  } else {
    incr rising($chain)
  }
}
close $stream
if {$chain eq ""} {
  puts stderr "no chain in $report"
  exit 1
}
set plusargs {}
foreach chain [lsort -integer [array names rising]] {
  lappend plusargs +chain$chain=[expr {$rising($chain) + max($falling($chain) - 1, 0)}]
}
puts $plusargs
