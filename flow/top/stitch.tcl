# Top scan chains

# Place once for the chains' order. The pins are fixed in the floorplan, so
# the flow skips its own placement before this hook.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join $::env(FLOW_COMMON) scan_swap.tcl]
source [file join $::env(FLOW_COMMON) scan_stitch.tcl]

# Name the shift group that drives a clock pin, through gates and buffers
proc top_clock_group {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "top_clock_group: [[$iterm getInst] getName] has an open clock"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "top_clock_group: the clock of [[$iterm getInst] getName] comes from no cell"
    }
    set inst [$driver getInst]
    if {[regexp {^u_hub\.u_clock_(\w+)\.u_join$} [$inst getName] -> group]} {
      return $group
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "top_clock_group: the clock of [[$iterm getInst] getName] passes $master"
    }
  }
  error "top_clock_group: no hub multiplexer within 32 cells"
}

# Put a lockup latch after NET, on the launching group's clock, near the pin
# NEAR, and return its output
proc top_lockup {net clock_net name near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out
  set box [$near getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $out
}

# Join FLOPS in order from NET, and return the net of the last output
proc top_join {flops net} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "top_join: [$flop getName] is in a chain already"
    }
    $si connect $net
    set net [scan_output_net $flop]
  }
  return $net
}

# Take a partition pin off its tie net
proc top_free_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  if {[llength [$net getBTerms]]} return
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
set chains_per_group [expr {$::env(TOP_SCAN_CHAINS) / 2}]
set segments $::env(TOP_PARTITION_SEGMENTS)

# Take the segment length from the partition's netlist, whose chains are
# balanced to one flop
set netlist [open $::env(TOP_PARTITION_NETLIST)]
set partition_flops [regexp -all -line {^\s*SDFH\w+\s} [read $netlist]]
close $netlist
if {$partition_flops == 0} {
  error "stitch: $::env(TOP_PARTITION_NETLIST) holds no scan flop"
}
set segment_length [expr {$partition_flops / $segments}]
puts "stitch: partition segments of $segment_length scan flops"

# Sort the scan flops into the two top groups by their clock
set flops [dict create top_a {} top_b {}]
foreach flop [scan_collect_flops] {
  set group [top_clock_group [$flop findITerm CLK]]
  if {$group ni {top_a top_b}} {
    error "stitch: [$flop getName] is clocked by group $group, which holds no top flop"
  }
  dict lappend flops $group $flop
}
dict for {group members} $flops {
  puts "stitch: group $group holds [llength $members] scan flops"
}

# Each group's slot and its partitions, west first. A partition in a later
# slot than its group is entered through a lockup latch on the group's
# clock; one in an earlier slot leaves through a latch on its own clock.
set slots {part0 0 top_a 1 part1 2 part2 3 top_b 4 part3 5}
set partners {top_a {u_part0 u_part1} top_b {u_part2 u_part3}}
set clock_nets {}
foreach group {part0 top_a part1 part2 top_b part3} {
  set clock_nets [dict set clock_nets $group [[[$block findInst u_hub.u_clock_$group.u_join] findITerm Y] getNet]]
}

set lengths {}
set port_registers {}
set latches 0
set chain 0
foreach group {top_a top_b} {
  set members [dict get $flops $group]
  set partitions [dict get $partners $group]
  set through [expr {$segments * [llength $partitions]}]
  set own [expr {$chains_per_group - $through}]

  # Size the chains so that every one has about the same length: the ones
  # through a partition carry its segment besides their top flops
  set total [expr {[llength $members] + $through * $segment_length}]
  set long [expr {double($total) / $chains_per_group}]
  set short [expr {$long - $segment_length}]
  if {$short < 2} {
    error "stitch: group $group has too few flops for $through chains through partitions"
  }

  # Lay the chains out west to east: the west partition's, the group's own, the east partition's
  set plan {}
  foreach partition [lindex $partitions 0] {
    for {set j 0} {$j < $segments} {incr j} { lappend plan [list $partition $j] }
  }
  for {set j 0} {$j < $own} {incr j} { lappend plan [list "" $j] }
  foreach partition [lindex $partitions 1] {
    for {set j 0} {$j < $segments} {incr j} { lappend plan [list $partition $j] }
  }

  # Cut the flops, sorted west to east, into one share per chain
  set sorted [lmap pair [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [scan_centre $inst] 0] }]] { lindex $pair 0 }]
  set weights [lmap step $plan { expr {[lindex $step 0] eq "" ? $long : $short} }]
  set sum [tcl::mathop::+ {*}$weights]
  set first 0
  set done 0.0
  foreach step $plan weight $weights {
    set done [expr {$done + $weight}]
    set last [expr {int(round($done / $sum * [llength $members])) - 1}]
    lassign $step partition segment
    set share [scan_order_loop [lrange $sorted $first $last] 10.0]
    set first [expr {$last + 1}]

    set net [scan_port_net "scan_in\[$chain\]"]
    if {$partition eq ""} {
      set net [top_join $share $net]
      set length [llength $share]
    } else {
      # Go out through the partition's segment halfway along the share
      set half [expr {[llength $share] / 2}]
      set net [top_join [lrange $share 0 [expr {$half - 1}]] $net]
      set other "part[string index $partition end]"
      set in [[$block findInst $partition] findITerm "scan_in\[$segment\]"]
      set out [[$block findInst $partition] findITerm "scan_out\[$segment\]"]
      if {[dict get $slots $other] > [dict get $slots $group]} {
        set net [top_lockup $net [dict get $clock_nets $group] "scan_lockup_${partition}_in_$segment" $in]
        incr latches
      }
      top_free_pin $in
      $in connect $net
      top_free_pin $out
      set net [odb::dbNet_create $block "scan_${partition}_out_$segment"]
      $out connect $net
      if {[dict get $slots $other] < [dict get $slots $group]} {
        set net [top_lockup $net [dict get $clock_nets $other] "scan_lockup_${partition}_out_$segment" $out]
        incr latches
      }
      set net [top_join [lrange $share $half end] $net]
      set length [expr {[llength $share] + $segment_length}]
    }
    scan_drive_port "scan_out\[$chain\]" $net
    lappend port_registers [[lindex $share 0] getName] [[lindex $share end] getName]
    lappend lengths $length
    incr chain
  }
}

# Report the chains and the registers at the scan ports
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "stitch: %d chains of %s, mean %.0f, %.1f%% from it at most, %d lockup latches" \
  [llength $lengths] [join $lengths {, }] $mean $spread $latches]
set record [open $::env(RESULTS_DIR)/scan_ports.txt w]
foreach name $port_registers {
  puts $record $name
}
close $record

# Join the lockup latches' supply pins, which were made after the grid
global_connect

# Build the pair-pipeline ready's distribution on this placement
source [file join [file dirname [info script]] ready.tcl]
