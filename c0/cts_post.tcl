# C0 after the clock tree

# Take out the tree builder's delay buffers
# The builder balances the latency of each subtree (the registers', the
# port registers', and each gate's) by delay buffers at their roots. Here
# the gates are hung again by A0's script below, and the port root and the
# SRAMs by the taps, each at a measured arrival, so those buffers would only
# add insertion delay, power and, through the derates, port hold.
set block [ord::get_db_block]
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match "delaybuf_*" [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    error "delay buffer [$inst getName] is not between two inner nets"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "Clock tree: $bypassed delay buffers of the latency balancing taken out"

# Hang the SRAMs and clock gates on the tree, as in A0
# The input port registers' tree is hidden from A0's script meanwhile, so
# that it neither counts their registers in the flops' mean nor hangs a gate
# or an SRAM on their nets: their root buffer takes a delay cell's master,
# which the script does not take for a tree buffer, and gets its own back
# after. The taps then feed that root and the SRAMs' buffers at their goals.
set port_root [[ord::get_db_block] findInst c0_port_clkroot]
if {$port_root eq "NULL"} {
  error "no c0_port_clkroot: c0/cts_pre.tcl has not run"
}
set port_root_master [$port_root getMaster]
$port_root swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
source $::env(FLOW_DIR)/clock_hang.tcl
$port_root swapMaster $port_root_master
source $::env(C0_DIR)/clock_taps.tcl

# No non-default rule below a clock gate
# The tree builder gives each subtree's root net double spacing. Below the
# 182 gates those roots run inside the age matrix and the entry table, the
# densest rows of the block, where global routing of run 2's tree could not
# remove the overflow around them. The register tree keeps its rule.
set freed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set up $net
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$up getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [[$driver getMaster] getName]
    if {[string match "ICG*" $name]} {
      set gated 1
      break
    }
    if {![string match "BUF*" $name]} {
      break
    }
    set up [[$driver findITerm A] getNet]
    if {$up eq "NULL"} {
      break
    }
  }
  if {$gated} {
    $net setNonDefaultRule NULL
    incr freed
  }
}
puts "Clock tree: non-default rule taken off $freed nets below clock gates"

# Time the built tree and repair setup and hold, as in A0
set ::clock_tree_built 1
source $::env(HRU_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Connect the supplies of the buffers added here
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
