# C0 after global placement

# A0's spares and chains, then the chains ordered by clock gate
source $::env(FLOW_DIR)/post_global_place.tcl
source $::env(C0_DIR)/scan_group.tcl
