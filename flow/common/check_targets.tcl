# Floorplan and scan target check

# Run in the layout tool with CHECK_DB (a database or DEF), CHECK_TARGETS
# (the level's target file), CHECK_LABEL and, for a DEF, CHECK_LEFS. Every
# target prints one line, and the run exits 1 if any is missed.
set label $::env(CHECK_LABEL)
set source $::env(CHECK_DB)
puts "check_targets: $label layout $source"

if {[file extension $source] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $source
} else {
  read_db $source
}
source $::env(CHECK_TARGETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name ok text} {
  if {$ok} {
    puts [format "  ok    %-22s %s" $name $text]
  } else {
    puts [format "  miss  %-22s %s" $name $text]
    incr ::misses
  }
}

# Classify the instances
set macros {}
set cells {}
set scan_flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    lappend cells $inst
  }
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[string match ICG* $name]} {
    lappend clock_gates $inst
  }
}

# Utilisation: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
lassign $target(utilisation,$label) least most
verdict utilisation [expr {$utilisation >= $least && $utilisation <= $most}] \
  [format "%.1f%% of %.0f um2 (target %s%%, %s to %s%% at this stage)" $utilisation $core_area \
    $target(utilisation) $least $most]

# Outline: the die's width over its height, where the level sets a range
set die [$block getDieArea]
if {[info exists target(aspect)]} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  lassign $target(aspect) least most
  verdict aspect [expr {$aspect >= $least && $aspect <= $most}] \
    [format "die %.3f x %.3f um, %.3f:1 (target %s to %s)" $width $height $aspect $least $most]
}

# Plain channels: between two partitions that face each other, or between a
# partition and the die edge that it faces (N, S, E or W)
proc channel_gap {first second} {
  set box [[[ord::get_db_block] findInst $first] getBBox]
  if {$second in {N S E W}} {
    set die [[ord::get_db_block] getDieArea]
    switch $second {
      N { return [expr {[$die yMax] - [$box yMax]}] }
      S { return [expr {[$box yMin] - [$die yMin]}] }
      E { return [expr {[$die xMax] - [$box xMax]}] }
      W { return [expr {[$box xMin] - [$die xMin]}] }
    }
  }
  set them [[[ord::get_db_block] findInst $second] getBBox]
  if {[$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
    return [expr {max([$them xMin] - [$box xMax], [$box xMin] - [$them xMax])}]
  }
  if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]} {
    return [expr {max([$them yMin] - [$box yMax], [$box yMin] - [$them yMax])}]
  }
  return ""
}
if {[info exists target(channels)]} {
  set widest 0.0
  set channel_faults {}
  foreach pair $target(channels) {
    lassign $pair first second
    if {[$block findInst $first] eq "NULL" || ($second ni {N S E W} && [$block findInst $second] eq "NULL")} {
      lappend channel_faults "$first-$second:missing"
      continue
    }
    set gap [channel_gap $first $second]
    if {$gap eq ""} {
      lappend channel_faults "$first-$second:not facing"
      continue
    }
    set gap [um $gap]
    if {$gap < 0 || $gap > $target(channel)} {
      lappend channel_faults [format "%s-%s:%.3f" $first $second $gap]
    }
    set widest [expr {max($widest, $gap)}]
  }
  verdict channels [expr {![llength $channel_faults]}] \
    [format "%d channels, %.3f um at most (target %s um at most), faults: %s" [llength $target(channels)] \
      $widest $target(channel) [lrange $channel_faults 0 5]]
}

# Pin sides and the clock pin's place
proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return N }
  if {[$box yMin] == [$die yMin]} { return S }
  if {[$box xMin] == [$die xMin]} { return W }
  if {[$box xMax] == [$die xMax]} { return E }
  return inside
}
set wrong_side {}
set signal_pins 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_side "[$bterm getName]:none"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set side [side_of $box]
      set wanted N
      foreach {pattern edge} $target(pin_sides) {
        if {[string match $pattern [$bterm getName]]} {
          set wanted $edge
          break
        }
      }
      if {$side ne $wanted} {
        lappend wrong_side "[$bterm getName]:$side"
      }
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
verdict pin_sides [expr {![llength $wrong_side]}] \
  "$signal_pins signal pins, [llength $wrong_side] off their edge [lrange $wrong_side 0 5]"

# The clock pin's place along its own edge: the edge's centre, unless the
# level's targets give another place (target(clock_position), in um)
set clock_term [$block findBTerm $target(clock_port)]
set clock_box [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
set clock_side [side_of $clock_box]
if {$clock_side in {W E}} {
  set axis y
  set clock_at [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
  set wanted [um [expr {([$die yMin] + [$die yMax]) / 2}]]
} else {
  set axis x
  set clock_at [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  set wanted [um [expr {([$die xMin] + [$die xMax]) / 2}]]
}
set wanted_text "the edge's centre"
if {[info exists target(clock_position)]} {
  lassign $target(clock_position) wanted wanted_text
}
verdict clock_pin [expr {abs($clock_at - $wanted) <= $target(clock_offset)}] \
  [format "%s on the %s edge at %s = %.3f um, %s at %.3f um" $target(clock_port) $clock_side \
    $axis $clock_at $wanted_text $wanted]

# Macros: orientation, place inside the core, grid and overlaps
set bad_macros {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $target(macro_orientations)} {
    lappend bad_macros "$name:[$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name:outside"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend bad_macros "$name:off-grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "$name:[$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend bad_macros "$name:overlaps:[$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] == $target(macros) && ![llength $bad_macros]}] \
  "[llength $macros] of $target(macros) macros, faults: [lrange $bad_macros 0 5]"

# Keep-outs: no cell within the halo of a macro
set halo [expr {round($target(keepout) * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set them [$cell getBBox]
    if {[$them xMin] < $x1 && $x0 < [$them xMax] && [$them yMin] < $y1 && $y0 < [$them yMax]} {
      lappend intruders "[$cell getName]@[$inst getName]"
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  "$target(keepout) um round each macro, [llength $intruders] cells inside [lrange $intruders 0 3]"

# Routing layers: pins and signal wires up to the top layer, supply wires up
# to the supply's own top layer where the level has one
set top [[ord::get_db_tech] findLayer $target(top_layer)]
set top_level [$top getRoutingLevel]
set supply_layer $target(top_layer)
if {[info exists target(top_supply_layer)]} {
  set supply_layer $target(top_supply_layer)
}
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set high {}
foreach layer [dict keys $pin_layers] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high "pin:$layer"
  }
}
set wired 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high "supply:[$net getName]:[$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
    set layer [$decoder getLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high "[$net getName]:[$layer getName]"
      break
    }
  }
}
verdict routing_layers [expr {![llength $high]}] \
  "signals up to $target(top_layer), supply up to $supply_layer, $wired routed nets, [llength $high] above them [lrange $high 0 3]"

# The flow's own top routing layer, where the build passes it
if {[info exists ::env(CHECK_ROUTING_LAYER)]} {
  set setting [[ord::get_db_tech] findLayer $::env(CHECK_ROUTING_LAYER)]
  verdict routing_setting [expr {$setting ne "NULL" && [$setting getRoutingLevel] <= $top_level}] \
    "the flow routes up to $::env(CHECK_ROUTING_LAYER)"
}

# Scan: every flop's and clock gate's SE on the enable port
proc driver_root {net} {
  # The port that drives NET through buffers and pairs of inverters
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [expr {$inverted ? "" : [[lindex $ports 0] getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}
set loose {}
foreach inst [concat $scan_flops $clock_gates] {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [driver_root $net] ne $target(scan_enable)} {
    lappend loose [$inst getName]
  }
}
verdict scan_enable [expr {![llength $loose]}] \
  "[llength $scan_flops] scan flops and [llength $clock_gates] clock gates, [llength $loose] not on $target(scan_enable) [lrange $loose 0 3]"

# Scan chains: trace each from its input port to its output port, unless
# the level leaves its chains to a check that follows them through lockup
# latches and the segments of hardened blocks (target(chains_checked_by))
proc chain_next {net} {
  # The scan flops whose SI this net reaches and the output ports it drives,
  # through buffers and inverters
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

if {[info exists target(chains_checked_by)]} {
  foreach name {scan_chains chain_balance} {
    puts [format "  left  %-22s %s" $name "traced by $target(chains_checked_by)"]
  }
} else {
  set lengths {}
  set in_chain {}
  set chain_faults {}
  for {set k 0} {$k < $target(chains)} {incr k} {
    set in_port [$block findBTerm "$target(scan_in)\[$k\]"]
    set out_name "$target(scan_out)\[$k\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend chain_faults "$k:no input"
      lappend lengths 0
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while {1} {
      set next [chain_next $net]
      set flops [lsearch -all -inline -not -glob $next port:*]
      if {[llength $flops] != 1} {
        if {[lsearch -exact $next port:$out_name] < 0} {
          lappend chain_faults "$k:breaks after $length with [llength $flops] next flops"
        }
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $in_chain [$flop getName]]} {
        lappend chain_faults "$k:loops at [$flop getName]"
        break
      }
      dict set in_chain [$flop getName] $k
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "$k:[$flop getName] drives nothing"
        break
      }
    }
    if {$last ne "" && [scan_first_stage [$last getName]]} {
      lappend chain_faults "$k:ends on a synchronizer's first stage [$last getName]"
    }
    lappend lengths $length
  }
  set chained [dict size $in_chain]
  verdict scan_chains [expr {![llength $chain_faults] && $chained == [llength $scan_flops]}] \
    "$target(chains) chains, $chained of [llength $scan_flops] scan flops, faults: [lrange $chain_faults 0 3]"

  set mean [expr {[tcl::mathop::+ {*}$lengths] / double(max(1, [llength $lengths]))}]
  set spread 0.0
  foreach length $lengths {
    set spread [expr {max($spread, abs($length - $mean) / max($mean, 1.0))}]
  }
  verdict chain_balance [expr {$mean > 0 && $spread <= $target(chain_spread)}] \
    [format "lengths %s, %.1f%% from the mean at most (limit %.0f%%)" [join $lengths ,] \
      [expr {100 * $spread}] [expr {100 * $target(chain_spread)}]]
}

# Shift groups: the share of scan flops that each group holds
set groups [dict create]
foreach inst $scan_flops {
  dict incr groups [scan_group [$inst getName]]
}
foreach {name count} $target(outside_groups) {
  dict incr groups $name $count
}
set all [tcl::mathop::+ {*}[dict values $groups]]
set largest 0.0
set shares {}
dict for {name count} $groups {
  set share [expr {100.0 * $count / max($all, 1)}]
  set largest [expr {max($largest, $share)}]
  lappend shares [format "%s %.1f%%" $name $share]
}
verdict group_share [expr {$largest <= $target(group_share) || [dict size $groups] == 1 && $target(single_group)}] \
  "[join $shares {, }] (limit $target(group_share)%[expr {$target(single_group) ? {, judged at the top for a partition} : {}}])"

puts "check_targets: $misses missed"
if {$misses} {
  exit 1
}
