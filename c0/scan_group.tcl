# Scan chains ordered by clock gate

# Runs after flow/scan_stitch.tcl. Each chain keeps its flops, but takes them
# one clock group at a time: a gate's registers, the input port registers
# (which get a tree of their own, c0/cts_pre.tcl), or the other registers of
# the net. A shift from one group's flops to another's crosses two branches
# of the tree, and on A0's order each such step needed hold buffers. The
# next group is the one whose nearest flop lies nearest the chain's last
# one, and each group's flops are taken nearest first, so the chain steps
# little farther than A0's serpentine. Taking the groups in the order the
# serpentine first met them, as run 2 did, added a fifth to the scan wires
# and fed the congestion of run 4's global routing.
set block [ord::get_db_block]

# Return the input port behind a flop's data pin, through buffers and inverters
proc group_data_port {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Return the clock group of a flop before the tree exists
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  if {[$net getName] eq "clk" && [regexp {^(resolve|alloc|fill_in)_} [group_data_port $inst]]} {
    return "clk ports"
  }
  return [$net getName]
}

proc group_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
set length_before 0.0
set length_after 0.0
set dbu [$block getDbUnitsPerMicron]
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

  # Group the flops and measure the serpentine's steps
  set members [dict create]
  set places [dict create]
  set previous ""
  set last_place ""
  foreach flop $flops {
    set group [clock_group $flop]
    dict lappend members $group $flop
    if {$group ne $previous} {
      incr steps_before
    }
    set previous $group
    set place [group_centre $flop]
    dict set places [$flop getName] $place
    if {$last_place ne ""} {
      set length_before [expr {$length_before + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
  }
  incr steps_after [dict size $members]

  # Take the nearest group next, and its flops nearest first
  set here [dict get $places [[lindex $flops 0] getName]]
  set ordered {}
  while {[dict size $members] > 0} {
    set best_group ""
    set best_distance 1e30
    dict for {group list} $members {
      foreach flop $list {
        lassign [dict get $places [$flop getName]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_group $group
        }
      }
    }
    set left [dict get $members $best_group]
    dict unset members $best_group
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach flop $left {
        lassign [dict get $places [$flop getName]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      if {[llength $ordered] > 0} {
        set length_after [expr {$length_after + $best_distance}]
      }
      lappend ordered $flop
      set here [dict get $places [$flop getName]]
    }
  }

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
puts [format "Scan: chains ordered by clock group, %d runs of one group before, %d after; flop to flop %.0f um before, %.0f um after" \
  $steps_before $steps_after [expr {$length_before / $dbu}] [expr {$length_after / $dbu}]]
