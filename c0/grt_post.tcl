# C0 after global routing

# Repair on fresh global routes, with no flop sized up
# The stage's own repair (skipped in C0, SKIP_INCREMENTAL_REPAIR) repairs
# setup and hold in one call. In run 6 its setup moves sized a flop up from
# SDFHx1 to SDFHx4, and from then on the stage's estimate put that flop's
# clock about 440 ps late, also after an incremental route (run 7's first
# start). The hold repair then put seven hold cells on its scan input and
# five on the paths into its data input, and the routed block failed setup
# there by 36 ps and that flop's minimum clock pulse width by 523 ps at
# the sign-off. So the repairs of this stage may swap a flop's Vt, which
# keeps its layout, but not its size, and each repair reads routes that the
# one before it left complete: slews, then setup, then hold, then setup
# again for what the hold cells cost. (Marking the flops dont_touch instead,
# in run 7's second start, stopped the slew repair, which may then not
# buffer their inputs.)
set_dont_use [get_lib_cells {SDFHx2_ASAP7* SDFHx3_ASAP7* SDFHx4_ASAP7*}]
proc c0_route_again {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
  estimate_parasitics -global_routing
}
repair_design_helper
c0_route_again repair_design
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
