# Picture of the worst select-loop path

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Read the slow libraries and the final block
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/../eco/6_final.odb
set block [ord::get_db_block]

# Read the parasitics ahead of the constraints
# The port budgets of func.sdc count from the mean clock arrival, which the
# timer works out from the wires as soon as the SDC asks for it.
if { [env_var_exists_and_non_empty PATH_SPEF] && [file readable $::env(PATH_SPEF)] } {
  puts "Path picture: parasitics read from $::env(PATH_SPEF)"
  read_spef $::env(PATH_SPEF)
} else {
  puts "Path picture: no readable PATH_SPEF, so the parasitics are extracted from the routed wires with $::env(RCX_RULES) and not taken from the sign-off"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
}
set ::clock_tree_built 1
source $::env(HRU_FUNC_SDC)

# Find the worst setup path into the select registers
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
  -to [get_pins u_entry_table/select_*/D]] 0]
if { $path eq "" } {
  utl::error FLW 970 "no setup path ends at a select register"
}
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
set slack [get_property $path slack]

# Collect the cells and nets of the data path
# The points of a propagated clock begin at the clock port, so the list
# starts at the launching flop.
set cells {}
set nets {}
set launched 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if { [get_full_name $pin] eq $start } {
    set launched 1
  }
  if { !$launched } {
    continue
  }
  set cell [get_cells -quiet -of_objects $pin]
  if { $cell ne "" } {
    set inst [[sta::sta_to_db_inst $cell] getName]
    if { $inst ni $cells } {
      lappend cells $inst
    }
  }
  if { [get_property $pin direction] eq "output" } {
    lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  }
}

# Report the path once its points are read
# report_checks searches again and frees the path found above.
report_checks -path_delay max -to [get_property $path endpoint] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4

# Frame the west half, widened to take in the whole path
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set right [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
foreach name $cells {
  set right [expr { max($right, [[[$block findInst $name] getBBox] xMax] / double($dbu) + 3) }]
}
set right [expr { min($right, [$die xMax] / double($dbu)) }]
set area [list [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  $right [expr { [$die yMax] / double($dbu) }]]

puts "Path picture: start $start"
puts "Path picture: end $end"
puts [format "Path picture: slack %.4f ps at SS" $slack]
puts "Path picture: [llength $cells] cells, [llength $nets] nets, view [join $area { }] um"

# Draw the path over the placed cells
# Highlights and selections are drawn only in a GUI session, so the picture is
# taken in an offscreen one. The nets are selected rather than highlighted,
# because a selection is drawn with a wider pen, and the wiring and the fill
# cells are hidden so that the path stands out.
proc draw_path { cells nets area picture } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $nets {
    gui::selection_add_net $name
  }
  foreach name $cells {
    gui::highlight_inst $name 3
  }
  foreach {name text} [list [lindex $cells 0] start [lindex $cells end] end] {
    set box [[$block findInst $name] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { [$box yMax] / double($dbu) + 1.0 }]
    add_label -position [list $x $y] -anchor "bottom center" -color white -size 30 $text
  }
  save_image -area $area -resolution 0.06 -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} $picture
}
gui::show [list draw_path $cells $nets $area $::env(WORK_HOME)/hru_select_path.png] false
