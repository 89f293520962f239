# Select registers inside the matrix guide

# Global placement pulls the registers that the select loads toward the SRAM
# rows that they address, and in A0 the worst select path ended at
# select_hash beside the south row. Each is moved back into the select guide,
# so that the select cycle ends inside the matrix and the address crosses the
# die in the next cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guide_file [open $::env(RESULTS_DIR)/c0_select_guide.txt]
lassign [read $guide_file] x0 y0 x1 y1
close $guide_file

# Move the select registers into it
set moved 0
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_entry_table/select_(valid|id|slot|taken|hash|branches)} $name]} {
    continue
  }
  incr count
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set new_x [expr {max($x0, min($x, $x1 - [$master getWidth]))}]
  set new_y [expr {max($y0, min($y, $y1 - [$master getHeight]))}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts [format "Select registers: %d of %d moved into the select guide %.2f %.2f %.2f %.2f" $moved $count \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
if {$count != 25} {
  error "expected 25 select registers, found $count"
}
