# hb_partition macro placement

# Each axis has a column of the core, west to east x, y, z, under its pins.
# Its three memories stand on the south edge, away from the port edge, so
# that the lanes run north to south from the input registers to the memory
# stages. The pins of these macros are all on one side (M4), so the position
# and velocity memories face each other across a channel that holds both
# lanes' read and write stages, and the reference memory, which only the
# displacement check uses, faces the channel east of it.
#
#   | pos MY | read/write channel | vel R0 | ref MY | check channel |

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set column_width [expr {[$core dx] / double($dbu) / 3.0}]
set channel 10.0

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

# Place each axis's memories in its column
set column 0
foreach axis {x y z} {
  set x [expr {$core_left + $column * $column_width}]
  place_macro -macro_name [$macro(pos,$axis) getName] -location [list $x $core_bottom] -orientation MY
  set x [west_pins_on_track [expr {$x + [width_of $macro(pos,$axis)] + $channel}]]
  place_macro -macro_name [$macro(vel,$axis) getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + [width_of $macro(vel,$axis)]}]
  place_macro -macro_name [$macro(ref,$axis) getName] -location [list $x $core_bottom] -orientation MY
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
