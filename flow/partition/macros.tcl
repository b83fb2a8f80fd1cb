# hb_partition macro placement

# Each axis has a column of the core, west to east x, y, z, under its pins.
# Its three memories stand in a row toward the north (port) edge, below a
# strip of rows for the port registers and buffers, and the lanes fill the
# rows south of the row. The pins of these macros are all on one side (M4),
# so the position and velocity memories face each other across a channel
# that holds both lanes' read and write stages, and the reference memory,
# which only the displacement check uses, faces the channel east of it.
# Nets between the strip and the lanes cross the row on M5 and M6 over the
# memories, whose obstructions end at M4, or through the channels.
#
#   | pos MY | read/write channel | vel R0 | ref MY | check channel |

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set column_width [expr {$core_width / 3.0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set channel 10.0
set keepout 2.0

# Find the memories by their role and axis
array set macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_(pos|vel|ref)_([xyz])\.} [$inst getName] -> role axis]} {
    error "macros.tcl: macro [$inst getName] has no known role"
  }
  set macro($role,$axis) $inst
}
if {[array size macro] != 9} {
  error "macros.tcl: found [array size macro] memories, expected nine"
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# Find the port registers: the flops loaded from the force and control
# inputs, clock gates aside, and those that drive the result outputs. The
# scan ports and test controls reach every flop, so they are left out.
set input_registers {}
foreach cell [get_cells -of_objects [get_fanout -from [get_ports {adv rst_n frc_*}] -endpoints_only]] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend input_registers $cell
  }
}
set output_registers [get_cells -of_objects [get_fanin -to [get_ports {upd_* chk_*}] -startpoints_only]]
set input_area [area_of [lmap cell $input_registers {sta::sta_to_db_inst $cell}]]
set output_area [area_of [lmap cell $output_registers {sta::sta_to_db_inst $cell}]]

# Count the buffer that placement puts on every signal port
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    incr signal_ports
  }
}
set buffer_area [expr {$signal_ports * [$buffer getWidth] * double([$buffer getHeight]) / $dbu / $dbu}]

# Size the strip: rows for the input registers filled to half, so that
# their buffers and the tree's cells fit between them, rows for the port
# buffers and the output registers at the placement density, and the rows
# that the keep-out above the memories cuts
set row_area [expr {$core_width * $row_height}]
set register_rows [expr {int(ceil($input_area / 0.5 / $row_area))}]
set buffer_rows [expr {int(ceil(($buffer_area + $output_area) / 0.7 / $row_area))}]
set keepout_rows [expr {int(ceil($keepout / $row_height))}]
set strip [expr {($register_rows + $buffer_rows + $keepout_rows) * $row_height}]
set row_top [expr {$core_top - $strip}]
puts [format "macros.tcl: %d input registers (%.1f um2) in %d rows, %d port buffers and %d output registers (%.1f um2) in %d rows" \
  [llength $input_registers] $input_area $register_rows $signal_ports [llength $output_registers] \
  [expr {$buffer_area + $output_area}] $buffer_rows]
puts [format "macros.tcl: memory row's top at y = %.3f um, %.3f um below the core's top" $row_top $strip]

# The router reaches a west-facing pin through a via on the nearest M3 or M5
# track. Where that track lies inside the macro, the via's M4 pad overlaps
# the macro's own M4 supply rails (a short). Move an R0 macro east until an
# M3 and an M5 track both lie just outside its west edge.
proc west_pins_on_track {x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set start [expr {round($x * $dbu)}]
  for {set step 0} {$step < 1000} {incr step} {
    set edge [expr {$start + $step}]
    set clear 1
    foreach layer {M3 M5} {
      lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count pitch
      set gap [expr {($edge - $origin) % $pitch}]
      if {$gap > 12 * $dbu / 1000} {
        set clear 0
      }
    }
    if {$clear} {
      return [expr {$edge / double($dbu)}]
    }
  }
  error "macros.tcl: no track-aligned place near x = $x"
}

# Place each axis's memories in its column, tops in line
set column 0
foreach axis {x y z} {
  set x [expr {$core_left + $column * $column_width}]
  set y [expr {$row_top - [height_of $macro(pos,$axis)]}]
  place_macro -macro_name [$macro(pos,$axis) getName] -location [list $x $y] -orientation MY
  set x [west_pins_on_track [expr {$x + [width_of $macro(pos,$axis)] + $channel}]]
  set y [expr {$row_top - [height_of $macro(vel,$axis)]}]
  place_macro -macro_name [$macro(vel,$axis) getName] -location [list $x $y] -orientation R0
  set x [expr {$x + [width_of $macro(vel,$axis)]}]
  set y [expr {$row_top - [height_of $macro(ref,$axis)]}]
  place_macro -macro_name [$macro(ref,$axis) getName] -location [list $x $y] -orientation MY
  incr column
}

# Fix them for the rest of the flow
foreach key [array names macro] {
  $macro($key) setPlacementStatus FIRM
  set box [$macro($key) getBBox]
  puts [format "macros.tcl: %-24s %-6s at (%.3f, %.3f) %s" [$macro($key) getName] \
    [[$macro($key) getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$macro($key) getOrient]]
}

# Fix the input registers in the strip's lower rows. Left free, they follow
# the multipliers down across the memory row, and the clock gate that they
# share then clocks so early that its enable from frc_valid misses. A fence
# holds them up too, but every buffer that repair adds on their nets joins
# the fence, so the buffer trees to the multipliers bend back into the
# strip. Repair still sizes them in place, so every slot is wider than the
# largest scan flop.
set order {}
foreach cell $input_registers {
  set axes {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    if {[regexp {g_axis\[(\d)\]\.u_multiplier} [get_full_name $pin] -> axis]} {
      lappend axes $axis
    }
  }
  set pins_x {}
  foreach port [get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm ne "NULL"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set pin_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]

  # Take the column of the multiplier that the register feeds, else its pin's
  set axes [lsort -unique $axes]
  if {[llength $axes] == 1} {
    set column [lindex $axes 0]
  } else {
    set column [expr {min(2, int(($pin_x - $core_left) / $column_width))}]
  }
  lappend order [list [sta::sta_to_db_inst $cell] $column $pin_x]
}
set order [lsort -real -index 2 $order]
set order [lsort -integer -index 1 $order]

# Deal them out west to east, one slot column at a time
set rows {}
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  set rank [expr {round(($y - $row_top) / $row_height) - $keepout_rows}]
  if {$rank >= 0 && $rank < $register_rows} {
    lappend rows [list $row $rank]
  }
}
set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
set site [[[lindex $rows 0] getSite] getWidth]
set margin 1.0
set slots [expr {int(ceil([llength $order] / double([llength $rows])))}]
set pitch [expr {($core_width - 2 * $margin) / $slots}]
set widest [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]
if {$pitch * $dbu <= $widest} {
  error "macros.tcl: a slot of $pitch um leaves an input register no room to grow"
}
set index 0
foreach entry $order {
  set inst [lindex $entry 0]
  set row [lindex $rows [expr {$index % [llength $rows]}]]
  set x [expr {$core_left + $margin + ($index / [llength $rows]) * $pitch}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $dbu / $site) * $site}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "macros.tcl: %d input registers fixed in %d rows, %d slots %.3f um apart" \
  $index [llength $rows] $slots $pitch]
