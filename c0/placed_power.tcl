# Workload power of a placed block

# Power is estimated on placement wires, with the activity that the sign-off's
# power check wrote for the same netlist (activity.tcl), so that ideas can be
# judged before routing. The sign-off's own figure needs the routed block.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/set_rc.tcl

# Read the functional constraints on the built tree
set ::clock_tree_built 1
foreach file $::env(POWER_SDC) {
  source $file
}
estimate_parasitics -placement

# Apply the workload's activity
# Each entry names an instance pin with dots for the hierarchy, or a port, and
# gives its transitions a second and its duty. OpenSTA takes transitions per
# clk period.
namespace eval ::so {}
source $::env(ACTIVITY)
set dotted [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set dotted [string map {/ . \\ {}} [$inst getName]] [$inst getName]
}
set applied 0
set missed {}
foreach key [array names ::so::activity] {
  lassign $::so::activity($key) density duty
  set activity [expr {$density * 1.111e-9}]
  if {[[ord::get_db_block] findBTerm $key] ne "NULL"} {
    if {[get_property [get_ports $key] direction] eq "input"} {
      set_power_activity -input_ports [get_ports $key] -activity $activity -duty $duty -clock [get_clocks clk]
    }
    incr applied
    continue
  }
  set dot [string last . $key]
  set inst_key [string range $key 0 [expr {$dot - 1}]]
  set pin ""
  if {[dict exists $dotted $inst_key]} {
    set pin [sta::find_pin "[dict get $dotted $inst_key]/[string range $key [expr {$dot + 1}] end]"]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    lappend missed $key
    continue
  }
  set_power_activity -pins $pin -activity $activity -duty $duty -clock [get_clocks clk]
  incr applied
}
puts "Activity: $applied pins and ports applied, [llength $missed] not found"
if {[llength $missed] > 0} {
  puts "Not found: [lrange $missed 0 9]"
  error "activity names a pin that the block does not have"
}

# Report by group and by unit
report_power
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|clkload|sram_clkbuf)} $name]} {
    set unit "clock tree buffers"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set unit "hold buffers"
  } elseif {[regexp {^([^/\\]+)/} $name -> unit]} {
  } elseif {[regexp {^fill_} $name]} {
    set unit "fill stages"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set unit "port buffers"
  } elseif {[regexp {^spare_} $name]} {
    set unit "spare cells"
  } else {
    set unit "other top-level cells"
  }
  set power [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  if {![dict exists $units $unit]} {
    dict set units $unit 0.0
  }
  dict set units $unit [expr {[dict get $units $unit] + $power}]
}
puts "Power by unit, mW"
set total 0.0
dict for {unit power} $units {
  puts [format "  %-24s %8.3f" $unit [expr {$power * 1e3}]]
  set total [expr {$total + $power}]
}
puts [format "  %-24s %8.3f" total [expr {$total * 1e3}]]
