# Scan chains ordered by clock gate

# Runs after flow/scan_stitch.tcl. Each chain keeps its flops, but takes them
# gate by gate, each gate's flops in their serpentine order. A shift from one
# gate's flops to another's crosses two branches of the tree, and on A0's
# order each such step needed hold buffers. Gates are taken in the order in
# which the chain first meets them.
set block [ord::get_db_block]

# Return the clock gate or net that clocks a flop before the tree exists
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return [$net getName]
}

# Return the flop whose scan input a net drives, or nothing
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chains [expr {$::env(SCAN_CHAINS_CLK) + 1}]
set steps_before 0
set steps_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  # Walk the chain from its scan input
  set head [inside_net "scan_in\[$chain\]"]
  set flops {}
  set net $head
  while {[set flop [scan_load $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    utl::error FLW 950 "scan chain $chain has no flop"
  }

  # Find the load that takes the chain to scan_out
  set tail $net
  set exit ""
  foreach iterm [$tail getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      continue
    }
    set output [[$cell findITerm Y] getNet]
    if {$output ne "NULL" && [$output getBTerms] ne "" && [[lindex [$output getBTerms] 0] getName] eq "scan_out\[$chain\]"} {
      set exit $iterm
    }
  }
  if {$exit eq ""} {
    foreach bterm [$tail getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set exit $bterm
      }
    }
  }
  if {$exit eq ""} {
    utl::error FLW 951 "scan chain $chain does not end on scan_out\[$chain\]"
  }

  # Sort the flops by gate, keeping the order within each gate
  set rank [dict create]
  set keyed {}
  set previous ""
  foreach flop $flops {
    set group [clock_group $flop]
    if {![dict exists $rank $group]} {
      dict set rank $group [dict size $rank]
    }
    if {$group ne $previous} {
      incr steps_before
    }
    set previous $group
    lappend keyed [list [dict get $rank $group] $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  incr steps_after [dict size $rank]

  # Stitch again in the new order
  set net $head
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $exit disconnect
  $exit connect $net
}
puts "Scan: chains ordered by clock gate, $steps_before runs of one gate before, $steps_after after"
