# Scan chain stitching by location

# These procedures need placed scan flops (a first global placement does).
# A chain is a list of scan flops, joined QN to SI. SDFH flops have only QN,
# so the bit inverts at every stage; test patterns allow for it.

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every scan flop whose SE is driven, except instances matching EXCLUDE
proc scan_collect_flops {{exclude {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[scan_name_matches [$inst getName] $exclude]} continue
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      error "scan_collect_flops: [$inst getName] has no scan enable"
    }
    lappend flops $inst
  }
  return $flops
}

# Split FLOPS into COUNT groups of equal size (within one flop), west to east
proc scan_split_by_x {flops count} {
  set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [scan_centre $inst] 0] }]]
  set groups {}
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($k * $total) / $count}]
    set last [expr {(($k + 1) * $total) / $count - 1}]
    lappend groups [lmap pair [lrange $sorted $first $last] { lindex $pair 0 }]
  }
  return $groups
}

# Order a group as a loop that starts and ends at its north end: down its
# west half and back up its east half, in bands of BAND um that alternate
# in direction, so that both ends lie near the port edge.
proc scan_order_loop {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {int($band * $dbu)}]
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[scan_centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] way {down up} {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$way eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend order {*}[lmap entry $row { lindex $entry 0 }]
    }
  }
  return $order
}

# The flop whose D pin the QN of FLOP drives directly, if any
proc scan_next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# Move the second stage of each synchronizer right behind its first stage
# (instances matching FIRST_STAGES), so that no chain ends on a first stage
# and its output feeds no other chain. CHAINS is a list of chains.
proc scan_keep_stages_together {chains first_stages} {
  if {![llength $first_stages]} {
    return $chains
  }
  foreach chain $chains {
    foreach flop $chain {
      if {![scan_name_matches [$flop getName] $first_stages]} continue
      set second [scan_next_stage $flop]
      if {$second eq ""} {
        error "scan_keep_stages_together: first stage [$flop getName] drives no second stage"
      }
      set chains [lmap other $chains { lsearch -all -inline -not -exact $other $second }]
      set chains [lmap other $chains {
        set at [lsearch -exact $other $flop]
        expr {$at < 0 ? $other : [linsert $other [expr {$at + 1}] $second]}
      }]
    }
  }
  return $chains
}

# The net on a port, made if the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net on a flop's QN, made if the flop drives nothing
proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from NET, and remove the tie cell that held it
proc scan_drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Join CHAIN from the input port IN to the output port OUT
proc scan_connect_chain {chain in out} {
  set net [scan_port_net $in]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan_connect_chain: [$flop getName] is in a chain already"
    }
    $si connect $net
    set net [scan_output_net $flop]
  }
  scan_drive_port $out $net
}

# The centre of the pin of port NAME, in database units
proc scan_port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    error "scan: port $name has no pin"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Turn a loop CHAIN so that it starts at the flop nearest the pin of port IN
# among those that the floorplan did not fix. The loop's two ends lie side by
# side, so the turn adds one short step where they join.
proc scan_start_near {chain in} {
  lassign [scan_port_centre $in] px py
  set best -1
  set best_distance 0
  set k 0
  foreach flop $chain {
    if {[$flop getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lassign [scan_centre $flop] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    incr k
  }
  if {$best < 0} {
    error "scan_start_near: every flop of the chain to $in is fixed"
  }
  return [concat [lrange $chain $best end] [lrange $chain 0 [expr {$best - 1}]]]
}

# Stitch all scan flops into COUNT chains from IN_BUS[k] to OUT_BUS[k]. With
# NEAR_PINS, each chain starts at its flop nearest the pin of IN_BUS[k] that
# the floorplan left free (scan_start_near).
proc scan_stitch {count in_bus out_bus {exclude {}} {first_stages {}} {band 10.0} {near_pins 0}} {
  set flops [scan_collect_flops $exclude]
  if {[llength $flops] < $count} {
    error "scan_stitch: [llength $flops] scan flops for $count chains"
  }
  set chains [lmap group [scan_split_by_x $flops $count] { scan_order_loop $group $band }]
  if {$near_pins} {
    set k 0
    set chains [lmap chain $chains {
      set turned [scan_start_near $chain "$in_bus\[$k\]"]
      incr k
      set turned
    }]
  }
  set chains [scan_keep_stages_together $chains $first_stages]

  set lengths {}
  set k 0
  foreach chain $chains {
    scan_connect_chain $chain "$in_bus\[$k\]" "$out_bus\[$k\]"
    lassign [scan_centre [lindex $chain 0]] hx hy
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "scan_stitch: chain %d starts at %s (%.1f, %.1f um)" $k [[lindex $chain 0] getName] \
      [expr {double($hx) / $dbu}] [expr {double($hy) / $dbu}]]
    lappend lengths [llength $chain]
    incr k
  }
  puts "scan_stitch: [llength $flops] scan flops in $count chains of [join $lengths {, }]"
  return $lengths
}
