# C0 before the clock tree

# A0's steps: clock wires on M5, SRAM clock pins lifted
source $::env(FLOW_DIR)/cts_pre.tcl

# Input port registers on a clock net of their own
# The registers that take an input port straight into their data pin are
# moved from clk to clk_ports, which a root buffer drives from clk. The tree
# builder then builds their tree apart from the other registers', and after
# the tree c0/clock_taps.tcl feeds that root at the arrival that brings the
# port registers PORT_CLOCK_LEAD ps ahead of the registers' mean. Only
# registers clocked straight from clk move, so no register leaves its gate.
set block [ord::get_db_block]
set clk [$block findNet clk]
if {$clk eq "NULL"} {
  error "no net clk"
}

# Return the input port behind a flop's data pin, through buffers and inverters
proc c0_data_port {inst} {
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

set port_registers {}
set sx 0
set sy 0
foreach iterm [$clk getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^(resolve|alloc|fill_in)_} [c0_data_port $inst]]} {
    continue
  }
  lappend port_registers $iterm
  lassign [$inst getLocation] x y
  incr sx $x
  incr sy $y
}
if {[llength $port_registers] == 0} {
  error "no input port register on clk"
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] c0_port_clkroot]
set ports_net [odb::dbNet_create $block clk_ports]
$ports_net setSigType CLOCK
[$root findITerm A] connect $clk
[$root findITerm Y] connect $ports_net
foreach iterm $port_registers {
  $iterm disconnect
  $iterm connect $ports_net
}
$root setLocation [expr {$sx / [llength $port_registers]}] [expr {$sy / [llength $port_registers]}]
$root setPlacementStatus PLACED
add_global_connection -net VDD -inst_pattern {c0_port_clkroot} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {c0_port_clkroot} -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
puts "Clock tree: [llength $port_registers] input port registers moved to clk_ports"
