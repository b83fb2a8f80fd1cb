# Top supply bumps as sign-off feed points

# Bumps sit on a 50 um lattice centred on the die, VDD and VSS alternating
# like a checkerboard. Each is a 25 um pad that feeds every M9 strap of its
# net beneath it, so each strap under a pad gets a feed point every 5 um
# along the pad.
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set unit [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $unit}]
set die_height [expr {double([$die yMax]) / $unit}]
set pitch 50.0
set pad 25.0

# Centre the lattice on the die
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# Find the M9 straps of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [expr {double([$shape xMin]) / $unit}] [expr {double([$shape xMax]) / $unit}]]
    }
  }
  if {![llength $straps($net)]} {
    error "bumps.tcl: $net has no M9 strap"
  }
  set points($net) {}
}

# Feed the straps under each pad
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $net
    set cx [expr {$x0 + $column * $pitch}]
    set cy [expr {$y0 + $row * $pitch}]
    foreach strap $straps($net) {
      set x [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      if {abs($x - $cx) > $pad / 2} continue
      for {set step -2} {$step <= 2} {incr step} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $x [expr {$cy + 5.0 * $step}]]
      }
    }
  }
}

# Write the table for the sign-off configuration
set out [open $::env(BUMPS_OUT) w]
puts $out [format "# %d x %d bumps at %.0f um from (%.3f, %.3f) um; %d VDD and %d VSS" \
  $columns $rows $pitch $x0 $y0 [dict get $bumps VDD] [dict get $bumps VSS]]
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
}
close $out
puts "bumps.tcl: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps,\
  [llength $points(VDD)] and [llength $points(VSS)] feed points, in $::env(BUMPS_OUT)"
