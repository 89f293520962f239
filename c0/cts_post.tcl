# C0 after the clock tree

# Keep the tree builder's balancing
# The builder balances the latency of each subtree (the registers', the
# port registers', and each gate's) by delay buffers at their roots. On run
# 4's tree as the builder left it, the gated registers arrived within 2 ps
# of the ungated ones at SS. Runs 4 and 5 took those buffers out and hung
# the gates again by A0's script, on arrivals estimated before the gates
# moved: the gated registers then trailed by 37 ps, and the select loop
# failed setup by 214 ps after global routing. So the gates stay where the
# builder put them, and so do its delay buffers.

# Hang the SRAMs on the register tree, as in A0, but not the gates
# A0's script (flow/clock_hang.tcl) hangs the SRAMs and then the clock
# gates. Its part up to the gates is run here as it stands, so that A0's
# file stays as released: it marks the register tree nets, on which the
# taps below feed, and gives each SRAM a clock buffer. The input port
# registers' tree is hidden from it meanwhile, so that it neither counts
# their registers in the flops' mean nor hangs an SRAM on their nets: their
# root buffer takes a delay cell's master, which the script does not take
# for a tree buffer, and gets its own back after. The taps then feed that
# root and the SRAMs' buffers at their goals.
set port_root [[ord::get_db_block] findInst c0_port_clkroot]
if {$port_root eq "NULL"} {
  error "no c0_port_clkroot: c0/cts_pre.tcl has not run"
}
set hang_file [open $::env(FLOW_DIR)/clock_hang.tcl]
set hang_lines [split [read $hang_file] "\n"]
close $hang_file
set gates_at [lsearch -exact $hang_lines "# Move each clock gate to where its registers match the flops"]
if {$gates_at < 0} {
  error "flow/clock_hang.tcl has no clock gate section to stop at"
}
set port_root_master [$port_root getMaster]
$port_root swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
eval [join [lrange $hang_lines 0 [expr {$gates_at - 1}]] "\n"]
$port_root swapMaster $port_root_master
puts "Clock tree: the SRAMs hung by flow/clock_hang.tcl up to its clock gate section; the gates stay on the builder's tree"
source $::env(C0_DIR)/clock_taps.tcl

# No non-default rule below a clock gate
# The tree builder gives each subtree's root net double spacing. Below the
# 182 gates those roots run inside the age matrix and the entry table, the
# densest rows of the block, where global routing of run 2's tree could not
# remove the overflow around them. The register tree keeps its rule.
set block [ord::get_db_block]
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
