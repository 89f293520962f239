# Input port registers ahead of the flops' mean

# Runs after flow/clock_hang.tcl, whose flop mean, tree nets and procedures
# it uses. An input arrives with no minimum delay after the mean clock
# arrival, so a port register clocked at or after the mean needs hold buffers
# on every bit. Each leaf whose loads are mostly port registers is hung from a
# tree net earlier by what brings its registers PORT_CLOCK_LEAD ps ahead of
# the mean.
set lead $::env(PORT_CLOCK_LEAD)

# Return the input port behind a flop's data pin, through one buffer at most
proc data_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input ne "NULL" && [llength [$input getBTerms]] > 0} {
    return [[lindex [$input getBTerms] 0] getName]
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

# Move each leaf to an earlier net, then once more on the measured arrivals
set goal [expr {$flop_mean - $lead}]
foreach pass {1 2} {
  foreach leaf $port_leaves {
    lassign $leaf buffer registers
    set shift [expr {[leaf_mean $registers] - $goal}]
    if {abs($shift) < 3.0} {
      continue
    }
    set input [$buffer findITerm A]
    set target [expr {[arrival $buffer A] - $shift}]
    set own [[$buffer findITerm Y] getNet]
    lassign [best_net $input $target [list $own]] net time distance
    $input disconnect
    $input connect $net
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
