# B0 loop-count repair suppress

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_b0_hold.odb ../eco/6_final.sdc
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/eco/b0_spares.tcl

global_route -start_incremental

# Control write in both polarities
# Synthesis builds the write enable of CONTROL in one of two shapes. Either it
# is an OR of the complements of access, hold_write and two address terms, or
# access meets the address terms that decode bits 0 and 2 to 5 in an AND, whose
# complement an OR joins with hold_write's complement and address bit 1. The
# address is CONTROL exactly when every term holds, so decode_n lists the
# complements and decode the true forms that the read-back below ANDs.
set access [$block findNet u_regs/access]
set hold_write_n [pin_net [find_inst u_regs/hold_write*] QN]
set access_gate ""
foreach iterm [$access getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND* [[$inst getMaster] getName]]} {
    set access_gate $inst
  }
}
set write_gate ""
set decode_n {}
set decode {}
if {$access_gate eq ""} {
  set access_n [inverse $access]
  foreach iterm [$access_n getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match OR* [[$inst getMaster] getName]] && $hold_write_n in [inputs $inst]} {
      set write_gate $inst
    }
  }
  if {$write_gate eq ""} {
    utl::error FLW 960 "no gate combines access and hold_write into the CONTROL write"
  }
  foreach net [inputs $write_gate] {
    if {$net ni [list $access_n $hold_write_n]} {
      lappend decode_n $net
    }
  }
} else {
  set access_term [pin_net $access_gate Y]
  foreach iterm [$hold_write_n getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match OR* [[$inst getMaster] getName]]} {
      continue
    }
    foreach net [inputs $inst] {
      if {[source_of $net] eq [list $access_term 1]} {
        set write_gate $inst
      }
    }
  }
  if {$write_gate eq ""} {
    utl::error FLW 960 "no gate combines access and hold_write into the CONTROL write"
  }
  foreach net [inputs $access_gate] {
    if {$net ne $access} {
      lappend decode $net
    }
  }
  foreach net [inputs $write_gate] {
    if {$net eq $hold_write_n || [source_of $net] eq [list $access_term 1]} {
      continue
    }
    lassign [source_of $net] source inverted
    if {!$inverted} {
      utl::error FLW 962 "address term [plain [$net getName]] of the CONTROL write has no complement to hand"
    }
    lappend decode $source
  }
  if {[llength $decode] != 4} {
    utl::error FLW 961 "the CONTROL write has [llength $decode] address terms, not 4"
  }
}
set control_write_n [pin_net $write_gate Y]
set control_write [inverse $control_write_n]
if {$access_gate eq "" && [llength $decode_n] != 2} {
  utl::error FLW 961 "the CONTROL write has [llength $decode_n] address terms, not 2"
}

# loop_suppress beside CONTROL
set count_enable [find_inst u_regs/count_enable*]
lassign [middle [list $count_enable]] x y
set flop [nearest_spare flop $x $y]
set suppress_n [pin_net $flop QN]
use $flop "loop_suppress"
set inv [nearest_spare inv $x $y]
attach $inv A $suppress_n
set suppress [output_net $inv Y b0_loop_suppress]
use $inv "loop_suppress from QN"

# Reset in the high-true form
# A spare inverter is hung on the branch of the core_reset_n tree that ends
# nearest the flop. The synchroniser's complement output drives the whole tree
# from one x1 flop, and in a trial a load there cost 28 ps on every path from
# the reset.
set branch ""
set best 0
set pending [list [$block findNet core_reset_n]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [pin_net $inst Y]
      continue
    }
    lassign [middle [list $inst]] load_x load_y
    set distance [expr {hypot($load_x - $x, $load_y - $y)}]
    if {$branch eq "" || $distance < $best} {
      set branch $net
      set best $distance
    }
  }
}
set reset_inv [nearest_spare inv $x $y]
attach $reset_inv A $branch
set reset [output_net $reset_inv Y b0_core_reset]
use $reset_inv "core reset, high-true"

# Buffer reg_wdata[2] at its port
# Every switching input must meet a buffer or an inverter first, and no spare
# is a buffer, so two spare inverters stand in for one, the first beside the
# port and the second beside the flop.
set port [$block findBTerm {reg_wdata[2]}]
set port_box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set port_inv [nearest_spare inv $port_x $port_y]
attach $port_inv A [$port getNet]
set wdata_n [output_net $port_inv Y b0_reg_wdata_2_n]
use $port_inv "reg_wdata\[2\] at the port, inverted"
set wdata_inv [nearest_spare inv $x $y]
attach $wdata_inv A $wdata_n
set wdata [output_net $wdata_inv Y b0_reg_wdata_2]
use $wdata_inv "reg_wdata\[2\] beside the flop"

# Next state: reset_n & (control_write ? reg_wdata[2] : loop_suppress)
set aoi [nearest_spare aoi22 $x $y]
attach $aoi A1 $control_write
attach $aoi A2 $wdata
attach $aoi B1 $control_write_n
attach $aoi B2 $suppress
use $aoi "~(control_write ? reg_wdata\[2\] : loop_suppress)"
set nor [nearest_spare nor2 $x $y]
attach $nor A $reset
attach $nor B [output_net $aoi Y b0_loop_suppress_hold_n]
attach $flop D [output_net $nor Y b0_loop_suppress_next]
use $nor "loop_suppress D: reset_n & hold"

# Read loop_suppress back as CONTROL bit 2
# Bit 2 is D = ~(A1 & A2 | B), where A1 & A2 is the complement of the old read
# value and B clears it. A2 becomes A2 & ~(address is CONTROL & loop_suppress).
set read_flop [find_inst {u_regs/core_rdata?2?$*}]
set read_gate [driver [pin_net $read_flop D]]
if {![string match AOI21* [[$read_gate getMaster] getName]]} {
  utl::error FLW 963 "bit 2 of the read data is not driven by an AOI21"
}
lassign [middle [list $read_gate]] x y
if {[llength $decode_n]} {
  set is_control [nearest_spare nor2 $x $y]
  attach $is_control A [lindex $decode_n 0]
  attach $is_control B [lindex $decode_n 1]
} else {
  set pair {}
  foreach {first second} $decode {
    set nand [nearest_spare nand2 $x $y]
    attach $nand A $first
    attach $nand B $second
    use $nand "address terms [plain [$first getName]] and [plain [$second getName]], inverted"
    lappend pair [output_net $nand Y b0_control_term_[llength $pair]]
  }
  set is_control [nearest_spare nor2 $x $y]
  attach $is_control A [lindex $pair 0]
  attach $is_control B [lindex $pair 1]
}
use $is_control "address is CONTROL"
set read_inv [nearest_spare inv $x $y]
attach $read_inv A [pin_net $read_gate A2]
use $read_inv "complement of read term A2"
set read_aoi [nearest_spare aoi22 $x $y]
attach $read_aoi A1 $suppress
attach $read_aoi A2 [output_net $is_control Y b0_control_read]
attach $read_aoi B1 [output_net $read_inv Y b0_read_term_n]
attach $read_aoi B2 [pin_net $read_inv Y]
attach $read_gate A2 [output_net $read_aoi Y b0_read_term]
use $read_aoi "read term A2 & ~(address is CONTROL & loop_suppress)"

# Loop-valid flops and their shared start
set loop_gates {}
set start_n ""
foreach inst [$block getInsts] {
  if {![string match u_restore_out/repair_loop_valid* [plain [$inst getName]]]} {
    continue
  }
  set gate [driver [pin_net $inst D]]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [source_of [$iterm getNet]] source inverted
    set source_inst [driver $source]
    if {$inverted && [string match *start_copy* [plain [$source_inst getName]]]} {
      if {$start_n ne "" && $source ne $start_n} {
        utl::error FLW 964 "the loop-valid flops load on different starts"
      }
      set start_n $source
      lappend loop_gates [list $gate [[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $loop_gates] != 4} {
  utl::error FLW 965 "found [llength $loop_gates] loop-valid loads, not 4"
}

# Load the loop-valid flops only while loop_suppress is low
lassign [middle [lmap pair $loop_gates {lindex $pair 0}]] x y
set gate_nor [nearest_spare nor2 $x $y]
attach $gate_nor A $start_n
set loop_start [output_net $gate_nor Y b0_loop_start]
foreach pair $loop_gates {
  attach {*}$pair $loop_start
}
use $gate_nor "loop-valid start: start & ~loop_suppress"

# Carry loop_suppress east
# A spare inverter every 40 um or less keeps the slew of the 140 um run under
# the limit. An odd count starts from QN, so the far end is true either way.
lassign [middle [list $inv]] from_x from_y
set count [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / 40.0)) - 1}]
set net [expr {$count % 2 ? $suppress_n : $suppress}]
for {set i 1} {$i <= $count} {incr i} {
  set fraction [expr {double($i) / ($count + 1)}]
  set repeater [nearest_spare inv [expr {$from_x + $fraction * ($x - $from_x)}] \
    [expr {$from_y + $fraction * ($y - $from_y)}]]
  attach $repeater A $net
  set net [output_net $repeater Y b0_loop_suppress_$i]
  use $repeater "loop_suppress repeater $i of $count"
}
attach $gate_nor B $net

report_used b0_loop_repair $::env(RESULTS_DIR)/b0_loop_repair_gates.tsv
reroute $::env(REPORTS_DIR)/5_b0_loop_repair_drc.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../eco/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
