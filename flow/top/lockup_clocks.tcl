# Top lockup latch clocks and places

# A lockup latch into a partition of a later shift slot (scan_lockup_*_in_*)
# launches on the falling edge into the partition's scan input, which the
# partition's view and sign-off time in func too: half a period. The tree
# builder clocks the latch as one more sink of its group's branch, at the
# mean arrival, which on run t20 left the path 31 ps short at SS. This script
# stands each such latch beside the partition pin that it feeds and clocks it
# from the nearest net to its leaf, on the same branch and of the same
# polarity, whose driver is at least lockup_gain ps earlier than the latch's
# own clock, through one buffer for the latches of each such net. The path
# into the latch, from its group's last top flop, then has a period less
# that gain, and the hold check from the latch into the partition keeps the
# half period.
set lockup_gain 120.0
set lockup_clearance 1.0
set lockup_cell BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock arrival at a pin, rise or fall, the latest of the clocks that
# reach it, in ps
proc lockup_arrival {pin_name edge} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 961 "lockup_clocks.tcl: no pin $pin_name"
  }
  set time [get_property $pin arrival_max_$edge]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    utl::error FLW 962 "lockup_clocks.tcl: no clock arrival at $pin_name"
  }
  return $time
}

# The nets of a clock branch above NET, leaf first, up to the first cell
# that is not a buffer or an inverter (the group's gate in the hub): a list
# of {net driver output inverted}, where inverted tells the net's polarity
# against NET's
proc lockup_branch {net} {
  set levels {}
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $levels
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return $levels
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return $levels
    }
    set above [$input getFirstOutput]
    if {$above eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$above getInst] getMaster] getName]]} {
      return $levels
    }
    lappend levels [list $input [$above getInst] [[$above getMTerm] getName] $inverted]
    set net $input
  }
  utl::error FLW 963 "lockup_clocks.tcl: no branch root within 64 buffers of [$net getName]"
}

estimate_parasitics -placement
set moved 0
set taps {}
foreach latch [$block getInsts] {
  if {![regexp {^scan_lockup_(u_part[0-9])_in_([0-9]+)$} [$latch getName] -> part segment]} continue
  set partition [$block findInst $part]
  set pin [expr {$partition eq "NULL" ? "NULL" : [$partition findITerm "scan_in\[$segment\]"]}]
  if {$pin eq "NULL"} {
    utl::error FLW 964 "lockup_clocks.tcl: no pin $part/scan_in\[$segment\] for [$latch getName]"
  }

  # Stand the latch outside the partition's edge at its pin; detailed
  # placement legalises it
  set pin_box [$pin getBBox]
  set part_box [$partition getBBox]
  set width [[$latch getMaster] getWidth]
  set height [[$latch getMaster] getHeight]
  set gap [expr {int($lockup_clearance * $dbu)}]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs($py - [$part_box yMax]) <= abs($py - [$part_box yMin])} {
    set y [expr {[$part_box yMax] + $gap}]
  } else {
    set y [expr {[$part_box yMin] - $gap - $height}]
  }
  $latch setLocation [expr {$px - $width / 2}] $y
  $latch setPlacementStatus PLACED

  # Clock it from an earlier net of its own branch
  set clock [$latch findITerm CLK]
  set leaf [$clock getNet]
  set own [lockup_arrival "[$latch getName]/CLK" fall]
  set target ""
  foreach level [lockup_branch $leaf] {
    lassign $level net driver output inverted
    if {$inverted} continue
    set earlier [lockup_arrival "[$driver getName]/$output" fall]
    if {$own - $earlier >= $lockup_gain} {
      set target [list $net $earlier]
      break
    }
  }
  if {$target eq ""} {
    utl::error FLW 965 "lockup_clocks.tcl: no net of [$latch getName]'s branch lies $lockup_gain ps before its clock"
  }
  lassign $target net earlier
  $clock disconnect
  $clock connect $net
  dict lappend taps [$net getName] [sta::db_to_sta_pin $clock]
  incr moved
  puts [format "Lockup latch: %s beside %s/scan_in\[%s\] at (%.1f, %.1f) um, clock from %s (%.1f ps) to %s (%.1f ps)" \
    [$latch getName] $part $segment [expr {double($px) / $dbu}] [expr {double($y) / $dbu}] \
    [$leaf getName] $own [$net getName] $earlier]
}
if {!$moved} {
  utl::error FLW 966 "lockup_clocks.tcl: no lockup latch into a partition"
}

# Drive the latches of each tap net through a buffer beside the net's
# driver, so that their wire to the partition's pins does not load the net
# and delay its other sinks
dict for {name pins} $taps {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $lockup_cell -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name lockup_tap -net_name lockup_tap]
  puts "Lockup latch: [llength $pins] latches on $name through a buffer beside [$driver getName]"

  # Give the latches a leaf buffer among them. On run t27 the six latches of
  # u_part1, spread along its edge, took 70.4 ps of clock slew at TT from the
  # buffer beside the driver, against the 60 ps allowed.
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set sum_x [expr {$sum_x + $px}]
    set sum_y [expr {$sum_y + $py}]
  }
  set count [llength $pins]
  set leaf [insert_buffer -buffer_cell $lockup_cell -load_pins $pins \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name lockup_leaf -net_name lockup_leaf]
  [$block findInst [get_full_name $leaf]] setDoNotTouch 1
  puts [format "Lockup latch: leaf buffer for %d latches at (%.1f, %.1f) um" $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
estimate_parasitics -placement
foreach latch [$block getInsts] {
  if {![regexp {^scan_lockup_u_part[0-9]_in_[0-9]+$} [$latch getName]]} continue
  puts [format "Lockup latch: %s clocked at %.1f ps" [$latch getName] [lockup_arrival "[$latch getName]/CLK" fall]]
}
puts "Lockup latch: $moved latches moved and clocked earlier"
