# C0 after global placement

# Select registers back in the matrix, then A0's spares and chains, then the
# chains ordered by clock gate
source $::env(C0_DIR)/select_registers.tcl
source $::env(FLOW_DIR)/post_global_place.tcl
source $::env(C0_DIR)/scan_group.tcl
