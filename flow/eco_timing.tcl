# Setup repair on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set ::clock_tree_built 1
source $::env(HRU_FLOW_SDC)

# Read the sign-off's parasitics of the routed block
# They come from its own extraction of the base variant, so the repair sees
# the slack that the sign-off will judge.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
puts "Before the repair"
report_tns
report_wns
report_worst_slack -min
set slew_violations [sta::max_slew_violation_count]
puts "Slew violations: $slew_violations"

# Find Vt swaps for the failing paths
# A swap between flavours of one cell leaves the placement and the wires as
# they are. The resizer's Vt move can also change the drive strength, so any
# such change is undone below. It reports each swap to the global router,
# which must hold a route of the block first, or the swap crashes it, and
# which then drops the detailed wires of every net it touched. The swaps are
# therefore only listed here, and flow/eco_apply.py makes them on the routed
# database itself.
source $::env(FASTROUTE_TCL)
global_route
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
# Repair to a margin of 3 ps
# Pin swaps are left out, since a swap of two nets on a routed block needs
# both routed again.
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 3 -repair_tns 100 -verbose

# Undo every change other than a Vt swap
proc vt_swap {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} [$new getName] {} new_base
  expr {$old_base eq $new_base && [$old getWidth] == [$new getWidth]}
}

set undone 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set new [$inst getMaster]
  if {$old ne $new && ![vt_swap $old $new]} {
    $inst swapMaster $old
    incr undone
  }
}
puts "Vt swap: $undone other changes undone"

# Undo the swaps that take an input over the slew limit
# A faster flavour has more input capacitance, and at the far end of a long
# routed net that can raise the slew past the Liberty's 320 ps limit. The
# resizer does not judge the slew at the loads, so each swapped cell's inputs
# are checked here, with 5 ps of margin.
set slew_limit 315
proc slew_over {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 981 "no timing pin $name"
    }
    if {[get_property $pin slew_max] > $::slew_limit} {
      return 1
    }
  }
  return 0
}

set slew_undone 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  if {$old ne [$inst getMaster] && [slew_over $inst]} {
    puts "Vt swap: [$inst getName] back to [$old getName] for its input slew"
    $inst swapMaster $old
    incr slew_undone
  }
}
puts "Vt swap: $slew_undone swaps undone for slew"

# Swap the rest of the failing paths by hand
# The resizer stops a few ps short on the select loop with cells of the path
# still at RVT and LVT. Each such logic cell of the worst path is tried at
# SLVT and kept if the path gains, until every path has the margin.
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $name] || ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} name]} {
    return ""
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

set by_hand 0
for {set round 0} {$round < 200} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  if {$slack >= 3} {
    break
  }
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    lappend cells {*}[get_cells -quiet -of_objects [get_property $point pin]]
  }

  # Try each cell of the path
  # The path's points are stale once a cell is replaced, so the cells are
  # collected first.
  set gained 0
  set tried {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst in $tried} {
      continue
    }
    lappend tried $inst
    set master [slvt_master $inst]
    if {$master eq ""} {
      continue
    }
    set old [[$inst getMaster] getName]
    replace_cell $cell [$master getName]
    set now [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
    if {$now > $slack && ![slew_over $inst]} {
      puts "Vt swap by hand: [$inst getName] to [$master getName], [get_full_name $end] from $slack to $now ps"
      set slack $now
      incr by_hand
      set gained 1
    } else {
      replace_cell $cell $old
    }
  }
  if {!$gained} {
    puts "Vt swap by hand: nothing more to gain on [get_full_name $end] at $slack ps"
    break
  }
}
puts "Vt swap by hand: $by_hand cells"

# Stop if the swaps add a slew violation anywhere
set slew_after [sta::max_slew_violation_count]
puts "Slew violations: $slew_violations before the swaps, $slew_after after"
if {$slew_after > $slew_violations} {
  utl::error FLW 982 "the Vt swaps add [expr {$slew_after - $slew_violations}] slew violations"
}

# List the Vt swaps
set swapped 0
set list [open $::env(RESULTS_DIR)/vt_swaps.tsv w]
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set new [$inst getMaster]
  if {$old ne $new} {
    puts $list "[$inst getName]\t[$new getName]"
    incr swapped
  }
}
close $list
puts "Vt swap: $swapped cells to swap"
puts "After the repair, on the parasitics before it"
report_tns
report_wns
report_worst_slack -min
