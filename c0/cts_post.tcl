# C0 after the clock tree

# Hang the SRAMs, clock gates and input port registers on the tree
source $::env(FLOW_DIR)/clock_hang.tcl
source $::env(C0_DIR)/port_clock.tcl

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
