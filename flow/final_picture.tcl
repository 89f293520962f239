# Picture of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/../eco/6_final.odb

# Show cells, SRAMs and the wiring on M2 to M4
# The fill bus on M5 and M7 and the mesh above would hide the rest.
set view {}
foreach {control visible} {
  "Layers/M1" false "Layers/M5" false "Layers/M6" false "Layers/M7" false
  "Layers/M8" false "Layers/M9" false "Layers/V4" false "Layers/V5" false
  "Layers/V6" false "Layers/V7" false "Layers/V8" false
  "Misc/Scale bar" true
} {
  lappend view -display_option [list $control $visible]
}
save_image -resolution 0.08 {*}$view $::env(WORK_HOME)/hru_routed.png

# Show the power grid above the signals: the M7 straps and the M8 and M9 mesh
set view {}
foreach {control visible} {
  "Layers/M1" false "Layers/M2" false "Layers/M3" false "Layers/M4" false
  "Layers/M5" false "Layers/M6" false "Layers/V1" false "Layers/V2" false
  "Layers/V3" false "Layers/V4" false "Layers/V5" false "Layers/V6" false
  "Layers/M7" true "Layers/M8" true "Layers/M9" true "Nets/Power" true "Nets/Ground" true
  "Instances/StdCells/*" false "Instances/Physical/*" false "Misc/Scale bar" true
} {
  lappend view -display_option [list $control $visible]
}
save_image -resolution 0.08 {*}$view $::env(WORK_HOME)/hru_grid.png
