# C0 placement guides

source $::env(FLOW_DIR)/placement_guides.tcl

# Keep the select guide for the step after global placement
set guide_file [open $::env(RESULTS_DIR)/c0_select_guide.txt w]
puts $guide_file [list [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}] \
  [expr {$centre_x + $width / 2}] [expr {$centre_y + $height / 2}]]
close $guide_file
