# C0 hold cells sized down to the delay that each one must give

# The resizer's hold repair takes HB4xp67, the kit's largest hold cell, for
# every chain, though most of C0's chains need 10 to 25 ps at FF. Each hold
# cell is tried as HB1xp67, HB2xp67 and HB3xp67 in that order, smallest
# first, and keeps the first whose worst hold slack through it stays 15 ps
# above the flow's hold margin (HOLD_SLACK_MARGIN) and whose setup slack
# through it stays at zero or at what it was, if that was less. The 15 ps
# are what the sign-off found on run 6, routed: sized on the global routes
# to the margin alone, 333 endpoints missed hold at FF by up to 11.2 ps, the
# input ports among them, since the sign-off takes its own port reference
# register at each corner and its own extraction. A swap keeps the cell's
# origin, and each smaller cell fits inside the larger one's site, so the
# placement stays legal. Run with the constraints and parasitics of the
# stage loaded.
proc c0_size_hold_cells {} {
  set block [ord::get_db_block]
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + 15}]
  set smaller {}
  foreach name {HB1xp67 HB2xp67 HB3xp67} {
    lappend smaller $name
  }
  set area_before 0.0
  set area_after 0.0
  set swapped 0
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^HB4xp67_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      continue
    }
    incr count
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area_before [expr {$area_before + $area}]
    set pin [get_pins [$inst getName]/Y]
    set setup_before [get_property $pin slack_max]
    set kept $master
    foreach name $smaller {
      set candidate [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
      if {$candidate eq "NULL"} {
        error "hold cells: no ${name}_ASAP7_75t_$flavour"
      }
      replace_cell [get_cells [$inst getName]] [$candidate getName]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $margin && $setup >= min(0.0, $setup_before)} {
        set kept $candidate
        incr swapped
        break
      }
    }
    if {$kept eq $master} {
      replace_cell [get_cells [$inst getName]] [$master getName]
    }
    set master [$inst getMaster]
    set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "Hold cells: %d of %d HB4xp67 sized down, their area from %.2f to %.2f um2" \
    $swapped $count $area_before $area_after]
}
