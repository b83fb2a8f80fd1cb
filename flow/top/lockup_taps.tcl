# Lockup latch taps on the routed layout

# Each tap buffer of the lockup clocks drives the long wire from its branch
# to the latches' leaf buffer beside a partition's scan pins. A BUFx4 there
# left 59 ps of slew at the leaf, whose delay then clocked the latches late:
# on run t39 the flow's constraints read the latch to u_part1/scan_in[1] at
# -0.2 ps at SS, which the repair cannot mend on the data side. BUFx12f taps
# take that path to +31.8 ps with the same wires. The taps are swapped on the
# routed layout, placed with every other cell locked, and their nets routed
# again. An earlier latch clock also widens hold at the latches' inputs.
set tap_cell BUFx12f_ASAP7_75t_R
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps {}
foreach inst [$block getInsts] {
  if {[string match lockup_tap* [$inst getName]] && [[$inst getMaster] getName] ne $tap_cell} {
    lappend taps $inst
  }
}
puts "lockup_taps.tcl: [llength $taps] tap buffers to swap for $tap_cell"

if {[llength $taps]} {
  global_route -start_incremental

  # Swap the taps and place them with every other cell held
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $taps {
    $inst swapMaster $tap_master
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the taps' nets again
  set nets {}
  foreach inst $taps {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lassign [$inst getLocation] x y
    puts [format "lockup_taps.tcl: %s now %s at (%.3f, %.3f) um" [$inst getName] $tap_cell \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
  global_route -end_incremental
  detailed_route -verbose 0
  puts "lockup_taps.tcl: [llength $nets] nets routed again"
}
