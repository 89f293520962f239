# C0 after global routing

# Repair on fresh global routes, with no flop sized up for timing
# The stage's own repair (skipped in C0, SKIP_INCREMENTAL_REPAIR) repairs
# setup and hold in one call. In run 6 its repairs sized 16 flops up to
# SDFHx4, and one of them was then clocked about 440 ps late by the stage's
# estimate, also after an incremental route (run 7's first start), and about
# 300 ps late at FF in the routed block, where it failed its minimum clock
# pulse width by 523 ps. The hold repair had put seven hold cells on its scan
# input and five on the paths into its data input, and it was the worst
# setup miss. So the setup and hold repairs here may swap a flop's Vt, which
# keeps its layout, but not its size. The slew repair keeps the larger flops:
# barred there too (run 7's third start), setup began at -601 ps on 1,102
# endpoints against run 6's -250 ps on 933. Each repair reads routes that
# the one before it left complete: slews, then setup, then hold, then setup
# again for what the hold cells cost. (Marking the flops dont_touch, in run
# 7's second start, stopped the slew repair, which may then not buffer
# their inputs.)
proc c0_route_again {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
  estimate_parasitics -global_routing
}
repair_design_helper
c0_route_again repair_design
set_dont_use [get_lib_cells {SDFHx2_ASAP7* SDFHx3_ASAP7* SDFHx4_ASAP7*}]
puts "Setup repair on fresh global routes"
repair_timing_helper -setup
c0_route_again repair_setup
puts "Hold repair on fresh global routes"
report_worst_slack -min
repair_timing_helper -hold
c0_route_again repair_hold
puts "Setup repair after the hold cells"
report_worst_slack -max
repair_timing_helper -setup
c0_route_again repair_setup_after_hold

# Size the hold cells down, those of the clock tree stage and of this
# stage's repair alike, then route the nets that they touch again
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

# Antennas, as the stage checks them before this hook, and the guides anew
# for detailed routing
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
