# Top useful skew on the distribution's scale registers

# Each partition's scale register (g_part[k].u_dist.u_scale) takes the
# attribute table's output through about ten gates, and its clock gate sits
# on a shallow part of its group's branch. On run t21 the flow's gate read
# -8.5 ps at SS from u_attr.u_attr_q to the scale registers (sign-off read
# -16.4 ps on t20), with the capture clock 90 ps ahead of the launch, while
# the paths into u_attr.u_attr_q kept 161 ps and the scale registers' own
# paths to the partitions' frc_scale pins 58 ps. This script delays the
# clock pin of each scale clock gate by at least skew_target ps with clock
# buffers beside it, before the repair that follows the tree. With 31 to 36
# ps of delay on run t23 the paths still missed by 20.7 ps there, with 46.7
# ps left to the frc_scale pins, 83 ps into u_attr.u_attr_q and 256 ps at
# its clock gate's enable. So the script also clocks u_attr.u_attr_q's gate
# at least early_target ps earlier, from a net higher on its branch through
# a buffer beside that net's driver (lockup_branch, from lockup_clocks.tcl).
# Instance names keep the escaped brackets of the netlist
set skew_pattern {^g_part\\?\[[0-9]+\\?\]\.u_dist\.u_scale\.u_gate\.u_icg$}
set skew_cell BUFx4_ASAP7_75t_R
set skew_target 30.0
set skew_most 3
set early_pattern {^u_attr\.u_attr_q\.u_gate\.u_icg$}
set early_target 45.0
# What the buffer and its wire to the gate are taken to add
set early_allowance 35.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc skew_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 971 "useful_skew.tcl: no pin $pin_name"
  }
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    utl::error FLW 972 "useful_skew.tcl: no clock arrival at $pin_name"
  }
  return $time
}

estimate_parasitics -placement
set gates 0
foreach inst [$block getInsts] {
  if {![regexp $skew_pattern [$inst getName]]} continue
  set pin_name "[$inst getName]/CLK"
  set before [skew_arrival $pin_name]
  lassign [$inst getLocation] x y
  set added 0
  while {[skew_arrival $pin_name] - $before < $skew_target} {
    if {$added == $skew_most} {
      utl::error FLW 973 [format "useful_skew.tcl: %d buffers delay %s by only %.1f ps" \
        $added $pin_name [expr {[skew_arrival $pin_name] - $before}]]
    }
    insert_buffer -buffer_cell $skew_cell -load_pins [list [sta::find_pin $pin_name]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name skewbuf -net_name skewnet
    incr added
    estimate_parasitics -placement
  }
  incr gates
  puts [format "Useful skew: %s delayed by %.1f ps with %d buffers" \
    $pin_name [expr {[skew_arrival $pin_name] - $before}] $added]
}
if {!$gates} {
  utl::error FLW 974 "useful_skew.tcl: no clock gate matches $skew_pattern"
}

# Clock the attribute register's gate early
set gates 0
foreach inst [$block getInsts] {
  if {![regexp $early_pattern [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set pin_name "[$inst getName]/CLK"
  set own [skew_arrival $pin_name]
  set targets {}
  foreach level [lockup_branch [$clock getNet]] {
    lassign $level net driver output inverted
    if {$inverted} continue
    set earlier [skew_arrival "[$driver getName]/$output"]
    if {$own - $earlier >= $early_target + $early_allowance} {
      lappend targets $net
    }
  }
  if {![llength $targets]} {
    utl::error FLW 975 "useful_skew.tcl: no net of $pin_name's branch lies [expr {$early_target + $early_allowance}] ps before it"
  }
  set net [lindex $targets 0]
  set driver [[$net getFirstOutput] getInst]
  set leaf [$clock getNet]
  $clock disconnect
  $clock connect $net
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $skew_cell -load_pins [list [sta::db_to_sta_pin $clock]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name skewbuf -net_name skewnet
  estimate_parasitics -placement
  set now [skew_arrival $pin_name]

  # Feed the buffer from higher on the branch while the gate is not early
  # enough, since the buffer and its wire can take more than the allowance
  set buffer_input [[[[$clock getNet] getFirstOutput] getInst] findITerm A]
  foreach higher [lrange $targets 1 end] {
    if {$own - $now >= $early_target} break
    $buffer_input disconnect
    $buffer_input connect $higher
    set net $higher
    estimate_parasitics -placement
    set now [skew_arrival $pin_name]
  }
  if {$own - $now < $early_target} {
    utl::error FLW 976 [format "useful_skew.tcl: %s is only %.1f ps earlier from %s" $pin_name [expr {$own - $now}] [$net getName]]
  }
  incr gates
  puts [format "Useful skew: %s moved from %s to %s through a buffer, %.1f ps earlier" \
    $pin_name [$leaf getName] [$net getName] [expr {$own - $now}]]
}
if {!$gates} {
  utl::error FLW 977 "useful_skew.tcl: no clock gate matches $early_pattern"
}
