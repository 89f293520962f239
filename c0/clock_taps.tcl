# C0 clock taps: the input port registers' tree and the SRAMs fed at their goals

# Runs after the part of flow/clock_hang.tcl that hangs the SRAMs, whose tree
# procedures it uses. The tree's levels near the edges lie 40 to 110 ps apart,
# so a sink group that is moved up its own branch reaches its goal only
# roughly. Here each group's driver is fed by a tap buffer of its own from the
# register tree net point that brings the group nearest its goal. The tap sits
# at that net's load nearest the group, so the net gains one small pin, and
# the tap drives the wire across. The groups, with their goals in ps before
# the mean clock arrival of all of clk's registers at SS, as the port budgets
# count it:
#   c0_port_clkroot, the root of the input port registers' own tree
#   (c0/cts_pre.tcl): PORT_CLOCK_LEAD, never more than PORT_CLOCK_LEAD_MAX
#   each SRAM's clock buffer (flow/clock_hang.tcl): SRAM_CLOCK_LEAD
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_lead $::env(PORT_CLOCK_LEAD)
set port_lead_max $::env(PORT_CLOCK_LEAD_MAX)
set sram_lead $::env(SRAM_CLOCK_LEAD)
set tolerance $::env(CLOCK_TAP_TOLERANCE)
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
if {$tap_master eq "NULL"} {
  error "clock taps: no cell $::env(CLOCK_TAP_CELL)"
}

# Return the clock sinks below a net: flop clock pins and macro pins,
# through tree buffers, not through clock gates
proc tap_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[string match "BUF*" [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isBlock]} {
        lappend sinks [list $inst [[$load getMTerm] getName]]
      } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match "ICG*" [$master getName]]} {
        lappend sinks [list $inst CLK]
      }
    }
  }
  return $sinks
}

proc tap_sink_mean {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [arrival {*}$sink]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Return the net at the top of the clock, through tree buffers and clock gates
proc tap_source {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [[$driver getMaster] getName]
    if {[string match "BUF*" $name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match "ICG*" $name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [$net getName]
}

# Return the mean late arrival at the clock pins of a list of registers
proc tap_register_mean {registers} {
  if {[llength $registers] == 0} {
    error "clock taps: no register to take a mean over"
  }
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [arrival $inst CLK]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Collect the groups
# Each is {kind driver input_pin sinks}.
set groups {}
set port_root [$block findInst c0_port_clkroot]
if {$port_root eq "NULL"} {
  error "clock taps: no c0_port_clkroot"
}
lappend groups [list port $port_root A [tap_sinks [[$port_root findITerm Y] getNet]]]
foreach inst [$block getInsts] {
  if {[string match "sram_clkbuf_*" [$inst getName]]} {
    lappend groups [list sram $inst A [tap_sinks [[$inst findITerm Y] getNet]]]
  }
}
puts [format "Clock taps: the port root with %d registers, %d SRAM buffers" \
  [llength [lindex $groups 0 3]] [expr {[llength $groups] - 1}]]
set port_registers [dict create]
foreach sink [lindex $groups 0 3] {
  dict set port_registers [[lindex $sink 0] getName] 1
}

# All of clk's registers, and the ungated ones that no group holds
# The goals count from the mean of all, as the port budgets do. The mean of
# the others is reported, since nothing here moves them.
set all_registers {}
set reference {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [tap_source [$iterm getNet]] ne "clk"} {
    continue
  }
  lappend all_registers $inst
  set net [$iterm getNet]
  if {[[tree_root $net] getName] eq "clk" && ![dict exists $port_registers [$inst getName]]} {
    lappend reference $inst
  }
}
puts [format "Clock taps: %d registers on clk, %d of them ungated and in no group" [llength $all_registers] [llength $reference]]


# The nets that a tap may take
# The register tree nets of flow/clock_hang.tcl, which hold neither the port
# registers' tree nor the SRAMs. Each load of a net is a point that its wire
# reaches at the load's arrival.
set tap_net_names {}
foreach entry $::hru_tree_nets {
  lappend tap_net_names [[lindex $entry 0] getName]
}
proc tap_points {names} {
  set block [ord::get_db_block]
  set points {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match "c0_clktap_*" [$inst getName]]} {
        continue
      }
      lassign [pin_centre $load] x y
      lappend loads [list $x $y [arrival $inst [[$load getMTerm] getName]]]
    }
    lappend points [list $net $loads]
  }
  return $points
}

# Feed each group that misses its goal
# The arrival at a group's sinks is predicted as the feed point's arrival,
# plus the tap's delay (fitted over the taps of the pass before, a + c * um),
# plus the group's own delay from its driver's input to its sinks, plus what
# the group missed its last prediction by. A net takes at most
# CLOCK_TAP_PER_NET taps.
set fit_a 30.0
set fit_c 0.4
set taps [dict create]
set offsets [dict create]
set predictions [dict create]
set tap_index 0
set per_net $::env(CLOCK_TAP_PER_NET)

# Return the taps that a net feeds
proc tap_count {net} {
  set count 0
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [string match "c0_clktap_*" [[$load getInst] getName]]} {
      incr count
    }
  }
  return $count
}

set limits [dict create port $tolerance sram $tolerance]
set best_feed [dict create]
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set mean [tap_register_mean $all_registers]
  set goals [dict create port [expr {$mean - $port_lead}] sram [expr {$mean - $sram_lead}]]
  set floor [expr {$mean - $port_lead_max}]
  set points [tap_points $tap_net_names]
  set moved 0
  foreach group $groups {
    lassign $group kind driver pin sinks
    set goal [dict get $goals $kind]
    set input [$driver findITerm $pin]
    set now [tap_sink_mean $sinks]
    set own [expr {$now - [arrival $driver $pin]}]
    set error [expr {$now - $goal}]
    set key [$driver getName]
    set offset 0.0
    if {[dict exists $predictions $key]} {
      set offset [expr {[dict get $offsets $key] + $now - [dict get $predictions $key]}]
      dict set offsets $key $offset
      dict unset predictions $key
    }
    if {abs($error) <= $tolerance} {
      continue
    }
    lassign [pin_centre $input] gx gy
    set best ""
    set best_cost 1e30
    foreach point $points {
      lassign $point net loads
      if {[tap_count $net] >= $per_net} {
        continue
      }
      foreach load $loads {
        lassign $load x y time
        set um [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
        set predicted [expr {$time + $fit_a + $fit_c * $um + $own + $offset}]
        if {$kind eq "port" && $predicted < $floor} {
          continue
        }
        set cost [expr {abs($predicted - $goal) + 0.02 * $um}]
        if {$cost < $best_cost} {
          set best [list $net $x $y $um $predicted]
          set best_cost $cost
        }
      }
    }
    if {$best eq "" || abs([lindex $best 4] - $goal) >= abs($error)} {
      continue
    }
    lassign $best net x y um predicted
    dict set offsets $key $offset
    dict set predictions $key $predicted
    if {[dict exists $taps $key]} {
      set tap [dict get $taps $key]
      set tap_input [$tap findITerm A]
      $tap_input disconnect
      $tap_input connect $net
    } else {
      set tap [odb::dbInst_create $block $tap_master c0_clktap_$tap_index]
      set output [odb::dbNet_create $block c0_clktap_net_$tap_index]
      $output setSigType CLOCK
      $input disconnect
      [$tap findITerm A] connect $net
      [$tap findITerm Y] connect $output
      $input connect $output
      dict set taps $key $tap
      incr tap_index
    }
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    incr moved
  }

  # Measure and fit the taps' delay, over the taps that feed one group
  estimate_parasitics -placement
  set n 0
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  set report [dict create port {} sram {}]
  set mean [tap_register_mean $all_registers]
  set goals [dict create port [expr {$mean - $port_lead}] sram [expr {$mean - $sram_lead}]]
  foreach group $groups {
    lassign $group kind driver pin sinks
    set error [expr {[tap_sink_mean $sinks] - [dict get $goals $kind]}]
    dict lappend report $kind $error
    set key [$driver getName]
    if {[dict exists $taps $key]} {
      set tap [dict get $taps $key]
      if {![dict exists $best_feed $key] || abs($error) < abs([lindex [dict get $best_feed $key] 0])} {
        dict set best_feed $key [list $error [[$tap findITerm A] getNet] {*}[$tap getLocation]]
      }
    }
    set feed [[$driver findITerm $pin] getNet]
    set tap [tree_driver $feed]
    if {$tap eq "" || ![string match "c0_clktap_*" [$tap getName]] || [llength [$feed getITerms]] != 2} {
      continue
    }
    lassign [pin_centre [$tap findITerm A]] tx ty
    lassign [pin_centre [$driver findITerm $pin]] gx gy
    set um [expr {(abs($tx - $gx) + abs($ty - $gy)) / double($dbu)}]
    set delay [expr {[arrival $driver $pin] - [arrival $tap A]}]
    set n [expr {$n + 1}]
    set sx [expr {$sx + $um}]
    set sy [expr {$sy + $delay}]
    set sxx [expr {$sxx + $um * $um}]
    set sxy [expr {$sxy + $um * $delay}]
  }
  if {$n >= 3 && $n * $sxx - $sx * $sx > 1e-6} {
    set fit_c [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
    set fit_a [expr {($sy - $fit_c * $sx) / $n}]
  }
  puts [format "Clock taps: pass %d, %d groups fed anew, %d taps, tap delay %.1f + %.3f ps/um, all registers %.1f ps, the others %.1f ps" \
    $pass $moved [dict size $taps] $fit_a $fit_c $mean [tap_register_mean $reference]]
  dict for {kind errors} $report {
    if {[llength $errors] == 0} {
      continue
    }
    set limit [dict get $limits $kind]
    set sum 0.0
    set far 0
    set worst_error 0.0
    foreach error $errors {
      set sum [expr {$sum + $error}]
      if {abs($error) > $limit} {
        incr far
      }
      if {abs($error) > abs($worst_error)} {
        set worst_error $error
      }
    }
    puts [format "Clock taps:   %-4s %4d groups, mean %+.1f ps from goal, worst %+.1f ps, %d beyond %.0f ps" \
      $kind [llength $errors] [expr {$sum / [llength $errors]}] $worst_error $far $limit]
  }
}

# Each tap back on the feed that brought its group nearest the goal
# The passes predict a group's arrival only roughly where its tap moves far,
# so each group keeps the best feed that was measured.
set restored 0
dict for {key entry} $best_feed {
  lassign $entry error net x y
  set tap [dict get $taps $key]
  set input [$tap findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
    $tap setLocation $x $y
    incr restored
  }
}
estimate_parasitics -placement
set mean [tap_register_mean $all_registers]
set goals [dict create port [expr {$mean - $port_lead}] sram [expr {$mean - $sram_lead}]]
foreach group $groups {
  lassign $group kind driver pin sinks
  puts [format "Clock taps: %-28s %+.1f ps from its goal" [$driver getName] [expr {[tap_sink_mean $sinks] - [dict get $goals $kind]}]]
}
puts [format "Clock taps: %d groups back on their best feed, all registers %.1f ps" $restored $mean]

# Remove tree buffers that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    if {$input eq "NULL" || [[tree_root $input] getName] ne "clk"} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "Clock taps: [dict size $taps] taps, $removed unloaded tree buffers removed"
