# C0 after global routing

# Size the hold cells down, those of the clock tree stage and of this one's
# repair alike, then route the nets that they touch again and write the
# guides anew for detailed routing.
source $::env(C0_DIR)/hold_cells.tcl
puts "Before the hold cells are sized"
report_worst_slack -min
report_worst_slack -max
global_route -start_incremental
c0_size_hold_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_cells.rpt
estimate_parasitics -global_routing
puts "After the hold cells are sized"
report_worst_slack -min
report_worst_slack -max
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
