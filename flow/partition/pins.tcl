# hb_partition pins

# Every signal pin sits on the north edge, the edge that faces the top's band
# in u_part0. The datapath runs in three columns, one for each axis (x, y, z
# from west to east), each holding both lanes' share of that axis beside its
# position, velocity and reference memories. Each axis's force inputs and
# position outputs sit above its column. Control, scale and test pins sit in
# the middle, with clk at the centre of the edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set ::die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Find the M5 tracks that the pins sit on
# The flow sources this file inside a procedure, so the values that the
# procedures below share are global.
set ::pin_layer M5
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer]]
lassign [$grid getGridPatternX 0] origin count step
set ::track_origin [expr {$origin / double($dbu)}]
set ::track_step [expr {$step / double($dbu)}]
set ::pin_pitch [expr {4 * $::track_step}]

proc on_track {x} {
  return [expr {$::track_origin + $::track_step * round(($x - $::track_origin) / $::track_step)}]
}

# Bits lo to hi of a bus, in ascending order
proc bus_bits {bus lo hi} {
  set names {}
  for {set bit $lo} {$bit <= $hi} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Place a list of ports west to east from x, one pin pitch apart
proc place_row {names x} {
  set x [on_track $x]
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "pins.tcl: no port $name"
    }
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $::die_top] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

proc place_centred {names x} {
  place_row $names [expr {$x - ([llength $names] - 1) * $::pin_pitch / 2.0}]
}

# Collect each axis's slice: force in and position out of both lanes
foreach axis {0 1 2} {
  set force_in($axis) {}
  set position_out($axis) {}
  foreach lane {0 1} {
    set lo [expr {96 * $lane + 32 * $axis}]
    lappend force_in($axis) {*}[bus_bits frc_data $lo [expr {$lo + 31}]]
    lappend position_out($axis) {*}[bus_bits upd_pos $lo [expr {$lo + 31}]]
  }
}

# Place the x and z slices above their columns
place_centred [concat $force_in(0) $position_out(0)] [expr {$core_left + $core_width / 6.0}]
place_centred [concat $force_in(2) $position_out(2)] [expr {$core_left + 5.0 * $core_width / 6.0}]

# Place the control group with clk at the centre of the edge
set west_of_clock [concat [bus_bits frc_scale 0 31] frc_valid [bus_bits frc_kind 0 2] \
  [bus_bits frc_word 0 6] adv rst_n test_mode scan_en [bus_bits scan_in 0 5]]
set east_of_clock [concat [bus_bits scan_out 0 5] upd_valid chk_valid chk_flag [bus_bits frc_scale 32 63]]
set clock_x [on_track $centre]
place_row [concat $west_of_clock clk $east_of_clock] \
  [expr {$clock_x - [llength $west_of_clock] * $::pin_pitch}]

# Place the y slice on both sides of the control group
set control_west [expr {$clock_x - ([llength $west_of_clock] + 1) * $::pin_pitch}]
set control_east [expr {$clock_x + ([llength $east_of_clock] + 1) * $::pin_pitch}]
place_row $force_in(1) [expr {$control_west - ([llength $force_in(1)] - 1) * $::pin_pitch}]
place_row $position_out(1) $control_east

# Check that no signal port was left out
set placed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pins.tcl: port [$bterm getName] has no pin"
  }
  incr placed
}
puts "pins.tcl: $placed pins on the north edge, clk at x = $clock_x um"
