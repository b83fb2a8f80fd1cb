# Top port register clocks

# Move port registers that the tree clocked far from the mean arrival onto a
# nearby leaf net of the same gated branch whose registers lie near the mean.
# Sign-off holds every port register within 37 ps of the mean. The clock
# tree step runs this on the placement estimate. The stream port registers
# are clocked late on purpose (TOP_PORT_LATE) and get a wider window.
set port_window 20.0
set late_window 32.0
set leaf_window 8.0
# Registers are moved one by one only within this reach. On run t25,
# registers moved onto leaves up to 46 um away (a second reach of 60 um)
# gave those leaves 71.1 ps of clock slew at TT against the 60 ps allowed;
# a region that is late as a whole now moves by its leaf buffers (below).
set reaches {25.0}
# Registers moved onto one leaf at most; on run t24, 30 went onto one leaf
set leaf_most 6
set added {}
source [file join [file dirname [info script]] clock_slew.tcl]
set late_pattern {^u_output\.u_(pp|ex)_port\.(u_port/|u_spare/|port_valid_q|port_last|spare_valid|spare_last)}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the gate, multiplexer or port that a clock net's branch starts at
proc branch_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      return [list [[$driver getInst] getName] $inverted]
    }
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  utl::error FLW 951 "port_clocks.tcl: no branch root within 64 buffers of [$net getName]"
}

# Find the port registers: those that an input reaches or that reach an
# output, the scan chains' heads and tails included, since sign-off times
# the scan ports in func too. The test controls, constant in func, and the
# reset, which has its own synchronizer, are left out.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] \
  {^(rst_n|scan_en|test_mode)$}]
set data_outputs [lmap port [all_outputs] { get_full_name $port }]
set port_cells [concat \
  [get_fanout -from [get_ports $data_inputs] -flat -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $data_outputs] -flat -startpoints_only -only_cells]]
set port_registers {}
foreach cell $port_cells {
  if {[get_full_name $cell] eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set port_registers [$inst getName] $inst
  }
}

# Read the clock arrivals as the port budgets count them
if {[info commands ::clock_arrival::sinks] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
# Judge the slow corner, or the session's only one
set ::clock_tree_built 1
set found [::clock_arrival::sinks clk]
if {![dict size $found]} {
  utl::error FLW 952 "port_clocks.tcl: no clock arrival at any register of clk"
}
set corner [expr {[dict exists $found slow] ? "slow" : [lindex [dict keys $found] 0]}]
set arrivals [dict get $found $corner]
set mean [::clock_arrival::mean $arrivals]
set leaves {}
set register_arrival {}
dict for {pin time} $arrivals {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  dict lappend leaves [$net getName] [list $time [$inst getLocation]]
  dict set register_arrival [$inst getName] $time
  dict set register_leaf [$inst getName] [$net getName]
}
puts [format "Clock tree: %d port registers, mean arrival of clk %.1f ps at %d registers, corner %s" \
  [dict size $port_registers] $mean [dict size $arrivals] $corner]

set moved 0

# Move late or early leaves whole. On runs t23 to t25 a region of stream port
# registers came 50 to 68 ps late after routing: four leaf buffers side by
# side, fed from a branch that ran 110 um east and back (routed lengths
# within 20% of each net's bounding box), while leaf buffers of an on-time
# branch stood within a few um of them. A leaf whose port registers lie
# outside their window on average takes its input from the input net of
# another leaf buffer nearby whose arrival puts it near its target, so its
# own wires, and its registers' clock slew, stay as the tree built them. The
# new arrival is taken as that buffer's input arrival plus the moved leaf's
# own buffer and wire delay. At most two leaves join one parent net.
set leaf_window_move 12.0
set leaf_reach 30.0
set parent_most 2
set late_offset $::env(TOP_PORT_LATE)
proc leaf_arrival {pin corner} {
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    utl::error FLW 955 "port_clocks.tcl: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
proc leaf_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
# The port registers of each leaf, with the error of each from its target
set leaf_errors {}
dict for {name inst} $port_registers {
  if {![dict exists $register_arrival $name]} continue
  set target [expr {[regexp $late_pattern $name] ? $late_offset : 0.0}]
  dict lappend leaf_errors [dict get $register_leaf $name] \
    [expr {[dict get $register_arrival $name] - $mean - $target}]
}
# Every leaf buffer of a register leaf, with its input pin's arrival
set parents {}
dict for {leaf sinks} $leaves {
  set input [leaf_buffer [$block findNet $leaf]]
  if {$input eq ""} continue
  lappend parents [list $input [leaf_arrival [sta::db_to_sta_pin $input] $corner] [$input getNet]]
}
set moved_leaves {}
set parent_added {}
dict for {leaf errors} $leaf_errors {
  set error [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
  if {abs($error) <= $leaf_window_move} continue
  set leaf_net [$block findNet $leaf]
  set input [leaf_buffer $leaf_net]
  if {$input eq ""} continue
  set root [branch_root $leaf_net]
  set own_input [leaf_arrival [sta::db_to_sta_pin $input] $corner]
  lassign [$input getAvgXY] ok x y
  set best ""
  foreach candidate $parents {
    lassign $candidate other arrival parent
    if {[$parent getName] eq [[$input getNet] getName]} continue
    if {[dict exists $parent_added [$parent getName]] && [dict get $parent_added [$parent getName]] >= $parent_most} continue
    lassign [$other getAvgXY] ok ox oy
    set distance [expr {(abs($ox - $x) + abs($oy - $y)) / double($dbu)}]
    if {$distance > $leaf_reach} continue
    set new_error [expr {$error + $arrival - $own_input}]
    if {abs($new_error) > $leaf_window_move} continue
    if {[branch_root $parent] ne $root} continue
    if {$best eq "" || abs($new_error) < abs([lindex $best 1])} {
      set best [list $parent $new_error $distance]
    }
  }
  if {$best eq ""} {
    puts [format "Clock tree: leaf %s is %+.1f ps from its target, and no parent net within %.0f um puts it near" \
      $leaf $error $leaf_reach]
    continue
  }
  lassign $best parent new_error distance
  set old_parent [$input getNet]
  $input disconnect
  $input connect $parent

  # Take the move back where the leaf's registers go over the slew aim
  estimate_parasitics -placement
  lassign [clock_net_slew $leaf_net] slew at
  if {$slew > $::clock_slew_estimated} {
    $input disconnect
    $input connect $old_parent
    estimate_parasitics -placement
    puts [format "Clock tree: leaf %s not moved to %s, which would have %.1f ps of slew at %s" \
      $leaf [$parent getName] $slew $at]
    continue
  }
  dict incr parent_added [$parent getName]
  dict set moved_leaves $leaf 1
  puts [format "Clock tree: leaf %s (%d port registers, %+.1f ps from their target) moved from %s to %s, %.1f um away, %+.1f ps expected" \
    $leaf [llength $errors] $error [$old_parent getName] [$parent getName] $distance $new_error]
}
puts "Clock tree: [dict size $moved_leaves] leaves moved to another parent net"
dict for {name inst} $port_registers {
  if {![dict exists $register_arrival $name]} continue
  if {[dict exists $moved_leaves [dict get $register_leaf $name]]} continue
  set offset [expr {[dict get $register_arrival $name] - $mean}]
  set window [expr {[regexp $late_pattern $name] ? $late_window : $port_window}]
  if {abs($offset) <= $window} continue
  set iterm [lindex [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]} }] 0]
  set own [$iterm getNet]
  set root [branch_root $own]
  lassign [$inst getLocation] x y
  set best ""
  foreach reach $reaches {
    dict for {leaf sinks} $leaves {
      if {$leaf eq [$own getName]} continue
      if {[dict exists $added $leaf] && [dict get $added $leaf] >= $leaf_most} continue
      set times [lmap sink $sinks { lindex $sink 0 }]
      set leaf_offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      if {abs($leaf_offset) > $leaf_window} continue
      set near [tcl::mathfunc::min {*}[lmap sink $sinks {
        lassign [lindex $sink 1] sx sy
        expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}
      }]]
      if {$near > $reach} continue
      set candidate [$block findNet $leaf]
      if {[branch_root $candidate] ne $root} continue
      if {$best eq "" || $near < [lindex $best 1]} {
        set best [list $candidate $near $leaf_offset]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    puts [format "Clock tree: %s is %+.1f ps from the mean, and no leaf of its branch within %.0f um lies near the mean" \
      $name $offset [lindex $reaches end]]
    continue
  }
  lassign $best net distance leaf_offset
  $iterm disconnect
  $iterm connect $net

  # Take the move back where the leaf's registers go over the slew aim. On
  # run t39 six registers moved from up to 24 um away stretched a leaf of
  # u_input.g_port_slice[1] to 70 um, and its far registers read 116 ps of
  # slew at SS.
  estimate_parasitics -placement
  lassign [clock_net_slew $net] slew at
  if {$slew > $::clock_slew_estimated} {
    $iterm disconnect
    $iterm connect $own
    estimate_parasitics -placement
    puts [format "Clock tree: %s not moved to %s, which would have %.1f ps of slew at %s" \
      $name [$net getName] $slew $at]
    dict set added [$net getName] $leaf_most
    continue
  }
  dict incr added [$net getName]
  incr moved
  puts [format "Clock tree: %s moved from %s (%+.1f ps) to %s (leaf mean %+.1f ps, %.1f um away)" \
    $name [$own getName] $offset [$net getName] $leaf_offset $distance]
}
puts "Clock tree: $moved port registers moved to another leaf"

# Time the changed leaves again
if {$moved || [dict size $moved_leaves]} {
  estimate_parasitics -placement
}
