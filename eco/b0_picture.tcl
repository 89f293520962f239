# Picture of the B0 block: the placed cells and SRAMs with the wires of the
# nets on the pins of the spare cells that the two changes use. The wires of
# every other signal net are removed from the session's copy of the block
# (nothing is written back), since the picture cannot highlight without a GUI.
# B0_ODB: the B0 block; B0_GATES: the changes' gate lists; B0_PICTURE: the PNG.
read_db $::env(B0_ODB)
set block [ord::get_db_block]
set used 0
set nets {}
foreach list $::env(B0_GATES) {
  set f [open $list]
  gets $f
  while {[gets $f line] >= 0} {
    set name [lindex [split $line \t] 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 968 "$list names $name, which the block lacks" }
    incr used
    foreach it [$inst getITerms] {
      set net [$it getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
    }
  }
  close $f
}
if {!$used} { utl::error FLW 969 "the gate lists name no cell" }
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "B0 picture: $used spare cells, [dict size $nets] nets"
set view {}
foreach {control visible} {
  "Nets/Power" false "Nets/Ground" false "Layers/M1" false
  "Layers/M8" false "Layers/M9" false "Layers/V7" false "Layers/V8" false
} {
  lappend view -display_option [list $control $visible]
}
lappend view -display_option [list "Misc/Scale bar" true]
save_image -resolution 0.3 {*}$view $::env(B0_PICTURE)
