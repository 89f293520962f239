# Input port registers ahead of the flops' mean

# Runs after flow/clock_hang.tcl, whose flop mean, tree nets and procedures
# it uses. An input arrives with no minimum delay after the mean clock
# arrival, so a port register clocked at or after the mean needs hold buffers
# on every bit. Each leaf whose loads are mostly port registers is hung from a
# tree net earlier by what brings its registers PORT_CLOCK_LEAD ps ahead of
# the mean.
set lead $::env(PORT_CLOCK_LEAD)

# Return the input port behind a flop's data pin, through buffers and inverters
proc data_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Find the leaves that clock mostly port registers
set leaves [dict create]
set port_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^(resolve|alloc|fill_in)_} [data_port $inst]]} {
    continue
  }
  incr port_count
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set port_leaves {}
dict for {name registers} $leaves {
  set net [$block findNet $name]
  set driver [tree_driver $net]
  if {$driver eq ""} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {[llength $registers] >= 0.75 * $flops} {
    lappend port_leaves [list $driver $registers]
  }
}
puts "Clock tree: $port_count input port registers, [llength $port_leaves] leaves hold mostly them"

# Return the mean clock arrival of a leaf's registers
proc leaf_mean {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [arrival $inst CLK]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Return the nets above a leaf buffer, nearest first
proc tree_nets_above {buffer} {
  set nets {}
  set driver [tree_driver [[$buffer findITerm A] getNet]]
  while {$driver ne ""} {
    set net [[$driver findITerm A] getNet]
    lappend nets [list $net [arrival $driver A]]
    set driver [tree_driver $net]
  }
  return $nets
}

# Move each leaf up its own branch
# Each step up saves a tree buffer's delay. The leaf takes the net above it
# whose arrival best matches the goal, and a second pass corrects by the
# arrival measured after the first. No leaf may lead by more than
# PORT_CLOCK_LEAD_MAX, because port registers must stay within 5% of the
# period of the mean.
set goal [expr {$flop_mean - $lead}]
set earliest [expr {$flop_mean - $::env(PORT_CLOCK_LEAD_MAX)}]
foreach pass {1 2} {
  foreach leaf $port_leaves {
    lassign $leaf buffer registers
    set input [$buffer findITerm A]
    set mean [leaf_mean $registers]
    set shift [expr {$mean - $goal}]
    set now [arrival $buffer A]
    set best ""
    set best_error [expr {abs($shift)}]
    foreach candidate [tree_nets_above $buffer] {
      lassign $candidate net time
      set error [expr {abs($shift - ($now - $time))}]
      if {$mean - ($now - $time) >= $earliest && $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
    }
  }
  estimate_parasitics -placement
  set sum 0.0
  set worst 0.0
  foreach leaf $port_leaves {
    lassign $leaf buffer registers
    set mean [leaf_mean $registers]
    set sum [expr {$sum + $mean}]
    set worst [expr {max($worst, abs($mean - $goal))}]
  }
  puts [format "Clock tree: pass %d, port leaves at %.1f ps against %.1f ps, worst leaf %.1f ps off" \
    $pass [expr {$sum / max(1, [llength $port_leaves])}] $goal $worst]
}
