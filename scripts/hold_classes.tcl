# Hold buffers by cause

# Inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "hold_classes: set ODB to a database after the clock tree"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set ::env(PLATFORM_DIR) $platform
set ::env(HRU_FUNC_SDC) [setting HRU_FUNC_SDC $root/constraints/func.sdc]
set flow_sdc [setting HRU_FLOW_SDC $root/constraints/flow.sdc]
set hold_pattern [setting HOLD_PATTERN {(^|/)hold[0-9]+$}]
set chain_table [setting HOLD_CHAINS_TSV ""]
set threads [setting THREADS 4]
set_thread_count $threads

# Read the libraries as the flow does
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $tag]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
puts "hold_classes: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load the parasitics
# The sign-off's SPEF is read when both corners' files are given, otherwise
# the wires are estimated from the placement with the flow's own RC values.
set spef_slow [setting SPEF_SLOW ""]
set spef_fast [setting SPEF_FAST ""]
if {$spef_slow ne "" && $spef_fast ne ""} {
  # Read the SPEF as the flow's Vt swap stage does, with the network's own
  # divider. With the file's divider (|) in force, the clock nets whose names
  # hold an escaped slash are not found and stay without parasitics.
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  report_parasitic_annotation
  set parasitics "the SPEF files $spef_slow and $spef_fast"
} else {
  if {![info exists ::env(WIRE_CAP_SCALE)]} {
    set config [open $root/flow/config.mk]
    regexp -line {^export WIRE_CAP_SCALE = (\S+)} [read $config] -> ::env(WIRE_CAP_SCALE)
    close $config
  }
  source $root/flow/set_rc.tcl
  estimate_parasitics -placement
  set parasitics "wires estimated from the placement, capacitance scaled by $::env(WIRE_CAP_SCALE)"
}
puts "hold_classes: parasitics from $parasitics"

# Time the built tree
# As after the clock tree, the flow's SDC is read with the tree built, so the
# port budgets count from the mean clock arrival.
set ::clock_tree_built 1
source $flow_sdc
foreach label [lsort [array names ::clock_arrival::chosen]] {
  puts "hold_classes: port reference $label"
}
foreach scene {fast slow} {
  set worst [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  puts [format "hold_classes: worst hold slack at %s %.2f ps, at %s" $scene [expr {1e12 * [$worst slack]}] \
    [get_full_name [$worst pin]]]
}

# Find the hold buffers
set hold [dict create]
set masters [dict create]
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  dict set hold [$inst getName] $inst
  dict set hold_by_name [string map {\\ {}} [$inst getName]] $inst
  dict incr masters [$master getName]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[dict size $hold] == 0} {
  error "hold_classes: no instance matches $hold_pattern"
}
puts "hold_classes: [dict size $hold] hold buffers, [format %.2f $hold_area] um2"
dict for {name count} $masters {
  puts "hold_classes:   $name $count"
}

# Return the output of a buffer
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "hold_classes: [$inst getName] has no output"
}

# Return the input of a buffer
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "hold_classes: [$inst getName] has no input"
}

# Group the buffers into chains
# A chain starts at a hold buffer that no hold buffer drives, and takes in
# every hold buffer below it. The pins it drives that are not hold buffers
# are its ends.
set chains {}
set chained 0
set sequential {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)}
dict for {name inst} $hold {
  set net [[input_of $inst] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $hold [[$driver getInst] getName]]} {
    continue
  }
  set buffers {}
  set ends {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists visited([$current getName])]} {
      continue
    }
    set visited([$current getName]) 1
    lappend buffers [string map {\\ {}} [$current getName]]
    set out [output_of $current]
    foreach iterm [[$out getNet] getITerms] {
      if {$iterm eq $out} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold [$load getName]]} {
        lappend pending $load
      } else {
        lappend ends [list [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName] \
          [expr {[[$load getMaster] isBlock] || [regexp $sequential [[$load getMaster] getName]]}]]
      }
    }
    foreach bterm [[$out getNet] getBTerms] {
      lappend ends [list [$bterm getName] 1]
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  incr chained [llength $buffers]
  lappend chains [list [string map {\\ {}} $name] $buffers $ends]
}
if {$chained != [dict size $hold]} {
  error "hold_classes: the chains hold $chained buffers of [dict size $hold]"
}
puts "hold_classes: [llength $chains] chains"

# Find each chain's endpoints
# An end on a flop, an SRAM or a port is an endpoint. An end on a gate is
# followed to the endpoint of the worst hold path through it.
set endpoints [dict create]
set through 0
set unfollowed 0
foreach chain $chains {
  lassign $chain name buffers ends
  foreach entry $ends {
    lassign $entry pin_name direct
    if {$direct} {
      dict set endpoints $pin_name 1
      continue
    }
    incr through
    set pin [get_pins $pin_name]
    set path_ends [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      incr unfollowed
    }
    foreach path_end $path_ends {
      set pin_name [get_full_name [$path_end pin]]
      dict set endpoints $pin_name 1
      lappend ::followed([lindex $entry 0]) $pin_name
    }
  }
}
puts "hold_classes: [dict size $endpoints] endpoints, $through chain ends on gates followed to their endpoints, $unfollowed with no hold path"

# Return the class of a hold path
proc path_class {start_pin end_pin} {
  if {[$start_pin is_top_level_port]} {
    set name [get_full_name $start_pin]
    foreach prefix {resolve_ alloc_ fill_in_ reg_ scan_in scan_en} {
      if {[string match $prefix* $name]} {
        return "input $prefix*"
      }
    }
    return "input, other"
  }
  if {[$end_pin is_top_level_port]} {
    return "output [lindex [split [get_full_name $end_pin] _] 0]_*"
  }
  set inst [$end_pin instance]
  set inst_name [get_full_name $inst]
  set port [get_property $end_pin lib_pin_name]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    switch -glob $port {
      wdata_in* { return "SRAM write data" }
      waddr_in* { return "SRAM write address" }
      wen_in* { return "SRAM write enable" }
      wmask_in* { return "SRAM write mask" }
      raddr_in* { return "SRAM read address" }
      ren_in* { return "SRAM read enable" }
      default { return "SRAM $port" }
    }
  }
  if {$port eq "SI"} {
    return "shift"
  }
  set unit [lindex [split $inst_name /] 0]
  if {$unit eq $inst_name} {
    set unit top
  }
  return "internal $unit"
}

# Return the early clock arrival at a register's clock pin at a scene, in s
proc clock_arrival {inst scene} {
  set pin ""
  foreach name {CLK rclk wclk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {$pin ne ""} {
      break
    }
  }
  if {$pin eq ""} {
    return ""
  }
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock] && $corner eq $scene} {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {$best eq "" || $time < $best} {
        set best $time
      }
    }
  }
  $paths finish
  return $best
}

# Take the hold uncertainty from the constraints
set sdc [open $::env(HRU_FUNC_SDC)]
if {![regexp -line {^set_clock_uncertainty -hold (\S+)} [read $sdc] -> uncertainty]} {
  error "hold_classes: no hold uncertainty in $::env(HRU_FUNC_SDC)"
}
close $sdc

# Time every endpoint at both corners
set endpoint_pins {}
set endpoint_ports {}
foreach pin_name [dict keys $endpoints] {
  if {[string first / $pin_name] < 0} {
    lappend endpoint_ports $pin_name
  } else {
    lappend endpoint_pins $pin_name
  }
}
set targets [concat [get_pins $endpoint_pins] [get_ports -quiet $endpoint_ports]]
if {[llength $targets] != [dict size $endpoints]} {
  error "hold_classes: found [llength $targets] of the [dict size $endpoints] endpoint pins by name"
}
foreach scene {fast slow} {
  set found 0
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -to $targets \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set end_pin [$path_end pin]
    set end_name [get_full_name $end_pin]
    set path [$path_end path]
    set start [$path start_path]
    set start_pin [$start pin]
    set edge_time [[$path_end target_clk_edge] time]
    set capture [expr {1e12 * ([[$path_end target_clk_path] arrival] - $edge_time)}]
    set margin [expr {1e12 * [$path_end margin]}]
    set required [expr {1e12 * [$path_end data_required_time]}]

    # A port launches at its reference register's clock arrival, which the
    # input delay carries, and a register at its own clock pin.
    if {[$start_pin is_top_level_port]} {
      set launch [expr {1e12 * [$start arrival]}]
    } else {
      set launch [clock_arrival [$start_pin instance] $scene]
      if {$launch eq ""} {
        error "hold_classes: no clock arrival at the register of [get_full_name $start_pin]"
      }
      set launch [expr {1e12 * $launch}]
    }
    set points {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      lappend points [list [get_full_name [$pin instance]] [get_property $point arrival] [$pin is_driver]]
    }
    set class [path_class $start_pin $end_pin]
    set clock [get_name [$path_end target_clk]]
    if {$clock ne "clk"} {
      append class ", $clock"
    }
    dict set timing $scene $end_name [dict create \
      slack [expr {1e12 * [$path_end slack]}] \
      margin $margin \
      capture $capture \
      launch $launch \
      pessimism [expr {$capture + $uncertainty + $margin - $required}] \
      arrival [expr {1e12 * [$path_end data_arrival_time]}] \
      start [get_full_name $start_pin] \
      class $class \
      points $points]
    incr found
  }
  puts "hold_classes: $found endpoints timed at $scene"
}

# Return the delay that a chain adds to a timed path
# Each buffer of the chain on the path counts with its own delay and the
# wire into it.
proc chain_delay {points buffers} {
  set delay 0.0
  set seen 0
  for {set index 2} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] inst arrival driver
    if {$driver && [lsearch -exact $buffers $inst] >= 0} {
      set delay [expr {$delay + $arrival - [lindex $points $index-2 1]}]
      incr seen
    }
  }
  if {$seen == 0} {
    return ""
  }
  return $delay
}

# Classify each chain by its worst endpoint at FF
set classes [dict create]
set mixed 0
set missed 0
set untimed 0
foreach chain $chains {
  lassign $chain name buffers ends
  set pins {}
  foreach entry $ends {
    set pin_name [lindex $entry 0]
    if {[info exists ::followed($pin_name)]} {
      lappend pins {*}$::followed($pin_name)
    } else {
      lappend pins $pin_name
    }
  }
  set worst ""
  set kinds {}
  foreach pin_name [lsort -unique $pins] {
    if {![dict exists $timing fast $pin_name]} {
      incr untimed
      continue
    }
    set entry [dict get $timing fast $pin_name]
    lappend kinds [dict get $entry class]
    if {$worst eq "" || [dict get $entry slack] < [dict get $timing fast $worst slack]} {
      set worst $pin_name
    }
  }
  if {$worst eq ""} {
    set class "untimed"
  } else {
    set class [dict get $timing fast $worst class]
  }
  if {[llength [lsort -unique $kinds]] > 1} {
    incr mixed
  }
  set area 0.0
  foreach buffer $buffers {
    set master [[dict get $hold_by_name $buffer] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict lappend classes $class [list $name $buffers $area $worst]
}
puts "hold_classes: $mixed chains serve endpoints of more than one class, $untimed chain ends untimed"

# Return the mean of a list
proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return a figure for a table cell
proc cell {value {digits 1}} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.${digits}f" $value]
}

# Summarize each class
set order [lsort [dict keys $classes]]
foreach scene {fast slow} {
  puts ""
  puts "hold_classes: hold buffers by class at $scene, in ps"
  puts [format "%-30s %6s %7s %8s %8s %7s %7s %7s %7s %7s %7s %7s %7s" class chains buffers "um2" capture spread \
    launch crpr hold path chain slack worst]
  set total_chains 0
  set total_buffers 0
  set total_area 0.0
  foreach class $order {
    foreach column {captures launches pessimisms margins paths delays slacks} {
      set $column {}
    }
    set buffer_count 0
    set area 0.0
    set class_chains [dict get $classes $class]
    foreach chain $class_chains {
      lassign $chain name buffers chain_area worst
      incr buffer_count [llength $buffers]
      set area [expr {$area + $chain_area}]
      if {$worst eq "" || ![dict exists $timing $scene $worst]} {
        continue
      }
      set entry [dict get $timing $scene $worst]
      lappend captures [dict get $entry capture]
      lappend launches [dict get $entry launch]
      lappend pessimisms [dict get $entry pessimism]
      lappend margins [dict get $entry margin]
      lappend slacks [dict get $entry slack]
      set delay [chain_delay [dict get $entry points] $buffers]
      if {$delay eq ""} {
        incr missed
        continue
      }
      lappend delays $delay
      lappend paths [expr {[dict get $entry arrival] - [dict get $entry launch] - $delay}]
    }
    set spread ""
    set worst_slack ""
    if {[llength $captures] > 0} {
      set spread [expr {[tcl::mathfunc::max {*}$captures] - [tcl::mathfunc::min {*}$captures]}]
      set worst_slack [tcl::mathfunc::min {*}$slacks]
    }
    puts [format "%-30s %6d %7d %8.2f %8s %7s %7s %7s %7s %7s %7s %7s %7s" $class [llength $class_chains] \
      $buffer_count $area [cell [mean $captures]] [cell $spread] [cell [mean $launches]] [cell [mean $pessimisms]] \
      [cell [mean $margins]] [cell [mean $paths]] [cell [mean $delays]] [cell [mean $slacks]] [cell $worst_slack]]
    incr total_chains [llength $class_chains]
    incr total_buffers $buffer_count
    set total_area [expr {$total_area + $area}]
  }
  puts [format "%-30s %6d %7d %8.2f" total $total_chains $total_buffers $total_area]
}
puts ""
puts "hold_classes: each chain is timed at its worst endpoint, on the worst hold path there"
puts "hold_classes: capture is the late clock arrival at the endpoint, spread its max - min, launch the early clock arrival at the start (a port's reference register)"
puts "hold_classes: crpr is the common path credit, hold the endpoint's hold time, path the data delay without the chain, chain the delay of its buffers and the wires into them"
puts "hold_classes: slack = launch + path + chain - (capture + $uncertainty ps uncertainty - crpr + hold)"
puts "hold_classes: $missed chain and corner pairs whose worst path does not pass the chain, left out of the path and chain columns"

# Print an example of each class
puts ""
foreach class $order {
  set chain [lindex [dict get $classes $class] 0]
  lassign $chain name buffers area worst
  if {$worst ne "" && [dict exists $timing fast $worst]} {
    puts "hold_classes: e.g. $class: [dict get $timing fast $worst start] -> $worst through $name ([llength $buffers] buffers)"
  }
}

# Write the chains
if {$chain_table ne ""} {
  set out [open $chain_table w]
  puts $out "chain\tclass\tbuffers\tarea_um2\tendpoint\tstart\tslack_ff_ps\tchain_ff_ps\tslack_ss_ps\tchain_ss_ps"
  dict for {class class_chains} $classes {
    foreach chain $class_chains {
      lassign $chain name buffers area worst
      set start ""
      set figures {}
      foreach scene {fast slow} {
        if {$worst eq "" || ![dict exists $timing $scene $worst]} {
          lappend figures "" ""
          continue
        }
        set entry [dict get $timing $scene $worst]
        set start [dict get $timing fast $worst start]
        lappend figures [cell [dict get $entry slack] 2] [cell [chain_delay [dict get $entry points] $buffers] 2]
      }
      puts $out [join [list $name $class [llength $buffers] [format %.3f $area] $worst $start {*}$figures] \t]
    }
  }
  close $out
  puts "hold_classes: chains written to $chain_table"
}

# Compare with the block's standard cells
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
}
puts ""
puts [format "hold_classes: %d hold buffers, %.2f um2, %.1f%% of %d standard cells and %.1f%% of their %.2f um2 (fill, decap and tap cells left out)" \
  [dict size $hold] $hold_area [expr {100.0 * [dict size $hold] / $cell_count}] $cell_count \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
