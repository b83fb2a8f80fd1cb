# Top pins by edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $unit}]
set die_height [expr {double([$die yMax]) / $unit}]
set box [[$block findInst u_part0] getBBox]
set part_width [expr {double([$box xMax]) / $unit}]
set band_bottom [expr {double([$box yMax]) / $unit}]
set band_top [expr {double([[[$block findInst u_part2] getBBox] yMin]) / $unit}]
set east_x [expr {double([[[$block findInst u_part1] getBBox] xMin]) / $unit}]

# The attribute memories and the hub fill the middle of the band, so the
# streams' pins and port registers keep to either side of them
set middle_west $die_width
set middle_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set middle_west [expr {min($middle_west, double([[$inst getBBox] xMin]) / $unit - 2)}]
  set middle_east [expr {max($middle_east, double([[$inst getBBox] xMax]) / $unit + 2)}]
}

# Track positions of a layer across its direction, in microns
proc track_positions {layer low high} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDefUnits]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set along [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL" ? "getGridX" : "getGridY"}]
  set positions {}
  foreach track [$grid $along] {
    set position [expr {double($track) / $unit}]
    if {$position >= $low && $position <= $high} {
      lappend positions $position
    }
  }
  return $positions
}

# Drop the tracks that a supply strap of the layer covers, with a track to spare
proc clear_of_straps {layer positions} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDefUnits]
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $unit}]
  set covered {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        lappend covered [list [expr {double([$shape xMin]) / $unit - $pitch}] \
          [expr {double([$shape xMax]) / $unit + $pitch}]]
      }
    }
  }
  lmap position $positions {
    set free 1
    foreach span $covered {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set position
  }
}

# Spread ports evenly over the given positions, in order
proc spread {ports positions} {
  set count [llength $ports]
  set room [llength $positions]
  if {$room < $count} {
    utl::error FLW 911 "$count pins need at least $count tracks, found $room"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {int(($i + 0.5) * $room / $count)}]
    lappend placed [lindex $ports $i] [lindex $positions $index]
  }
  return $placed
}

proc bits {name high low} {
  set result {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend result "$name\[$i\]"
  }
  return $result
}

# Place a list of vertical pins on one edge
proc place_vertical {ports layer edge low high} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
  set positions [clear_of_straps $layer [track_positions $layer $low $high]]
  set y [expr {$edge eq "bottom" ? 0.1 : $die_height - 0.1}]
  foreach {port x} [spread $ports $positions] {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.032 0.2}
  }
}

# Place a list of horizontal pins on one edge, alternating between the layers
proc place_horizontal {ports layers edge low high} {
  set block [ord::get_db_block]
  set unit [$block getDefUnits]
  set tech [[ord::get_db] getTech]
  set die_width [expr {double([[$block getDieArea] xMax]) / $unit}]
  set x [expr {$edge eq "left" ? 0.1 : $die_width - 0.1}]
  set count [llength $layers]
  for {set k 0} {$k < $count} {incr k} {
    set layer [lindex $layers $k]
    set share {}
    for {set i $k} {$i < [llength $ports]} {incr i $count} {
      lappend share [lindex $ports $i]
    }
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $unit}]
    foreach {port y} [spread $share [track_positions $layer $low $high]] {
      place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list 0.2 $width]
    }
  }
}

set margin 2.0

# Force bus on the south edge over the southern partitions. Each half carries
# the slices of the partitions on its side, and the handshake sits at the
# centre beside the channel. The configuration target in_data[1:0] is decoded
# with the tag in the port cycle, so it sits beside the tag.
place_vertical [concat [bits in_data 191 2] [bits in_data 575 384] [bits in_data 1 0] \
  in_valid [bits in_tag 2 0] in_ready] M7 bottom $margin $middle_west
place_vertical [concat [bits in_data 383 192] [bits in_data 767 576]] M7 bottom \
  $middle_east [expr {$die_width - $margin}]

# Pair-pipeline stream on the north edge over the northern partitions, with
# the records of each side's partitions on that side
place_vertical [concat [bits pp_data 255 0] [bits pp_data 767 512] \
  pp_valid pp_last pp_ready] M7 top $margin $middle_west
place_vertical [concat [bits pp_data 511 256] [bits pp_data 1023 768]] M7 top \
  $middle_east [expr {$die_width - $margin}]

# Export stream on the band's east end, south records low and north records high
set band_low [expr {$band_bottom + 0.5}]
set band_high [expr {$band_top - 0.5}]
set export [concat [bits ex_data 255 0] [bits ex_data 511 256] \
  ex_valid ex_ready ex_last ex_pass_done ex_rebuild \
  [bits ex_data 767 512] [bits ex_data 1023 768]]
place_horizontal $export {M4 M6} right $band_low $band_high

# Clocks, reset and test on the band's west end, the clocks at the middle and
# the chains of each half of the band on its side
set test [concat [bits scan_in 15 0] [bits scan_out 15 0] \
  test_mode scan_en rst_n clk scan_clk \
  [bits scan_in 31 16] [bits scan_out 31 16]]
place_horizontal $test {M4} left $band_low $band_high

# Check that every port has a pin
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  utl::error FLW 912 "ports without a pin: [lrange $unplaced 0 9]"
}
puts "Placed [llength [$block getBTerms]] pins"

# The register that a port's bit reaches through buffers and inverters
proc port_register {bterm} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$inward == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm [expr {$inward ? "Y" : "A"}]] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Fence each stream's port registers into a strip of the band beside their
# pins: the force bus along the south edge and the pair-pipeline stream along
# the north edge, each on the side of its pins, and the export stream at the
# east end. A fence is closed to every other cell, so each strip stays a few
# rows in from the edge, where the port buffers go.
set centre_x [expr {$die_width / 2}]
set gap $::env(TOP_PORT_GAP)
set strip $::env(TOP_PORT_STRIP)
set south_low [expr {$band_bottom + $gap}]
set south_high [expr {$south_low + $strip}]
set north_high [expr {$band_top - $gap}]
set north_low [expr {$north_high - $strip}]
set export_high [expr {$die_width - $::env(TOP_EXPORT_GAP)}]
set export_low [expr {$export_high - $::env(TOP_EXPORT_STRIP)}]
set boxes [dict create \
  in_west [list 1 $south_low $middle_west $south_high] \
  in_east [list $middle_east $south_low [expr {$export_low - 1}] $south_high] \
  pp_west [list 1 $north_low $middle_west $north_high] \
  pp_east [list $middle_east $north_low [expr {$export_low - 1}] $north_high] \
  ex_end [list $export_low [expr {$band_bottom + 1}] $export_high [expr {$band_top - 1}]]]
set members [dict create in_west {} in_east {} pp_west {} pp_east {} ex_end {}]
foreach bterm [$block getBTerms] {
  if {![regexp {^(in|pp|ex)_} [$bterm getName] -> stream]} continue
  set register [port_register $bterm]
  if {$register eq ""} continue
  set x [expr {double([[$bterm getBBox] xMin]) / $unit}]
  set side [expr {$stream eq "ex" ? "end" : ($x < $centre_x ? "west" : "east")}]
  dict lappend members ${stream}_$side $register
}
dict for {name cells} $members {
  set box [dict get $boxes $name]
  set region [odb::dbRegion_create $block ports_$name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $unit)} }]
  set group [odb::dbGroup_create $region ports_$name]
  foreach inst [lsort -unique $cells] {
    $group addInst $inst
  }
  puts [format "Port registers %-8s %5d in %s" $name [llength [lsort -unique $cells]] \
    [lmap value $box { format %.1f $value }]]
}
