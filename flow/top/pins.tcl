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

set centre_x [expr {$die_width / 2}]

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

# Drop the tracks that a supply strap of the layer covers, with a track or
# the given margin (um) to spare
proc clear_of_straps {layer positions {margin 0}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDefUnits]
  set pitch [expr {max($margin, double([[$tech findLayer $layer] getPitch]) / $unit)}]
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

# Place vertical pins on one edge as near as the tracks allow to a wanted x
# each, keeping their order. TARGETS is a list of port and x pairs. Pins take
# every other track, keep 0.3 um clear of the straps and stand at most four
# in any 0.6 um of the edge. On every track, or beside a strap, the wires of a
# slice's pins filled M7 over the partition and spilled along the die's edge.
# The global router's cells are 0.57 um wide and keep six M7 tracks after its
# reserve, and where five pins shared one cell their wires overflowed at the
# die's edge, since no other layer is free over a partition.
proc place_aligned {targets layer edge low high} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
  set positions {}
  foreach {track skipped} [clear_of_straps $layer [track_positions $layer $low $high] 0.3] {
    if {[llength $positions] >= 4 && $track - [lindex $positions end-3] < 0.6} continue
    lappend positions $track
  }
  set room [llength $positions]
  set count [expr {[llength $targets] / 2}]
  if {$room < $count} {
    utl::error FLW 913 "$count pins need at least $count tracks, found $room"
  }
  set y [expr {$edge eq "bottom" ? 0.1 : $die_height - 0.1}]
  set last -1
  set k 0
  foreach pair [lsort -real -index 1 [lmap {port x} $targets { list $port $x }]] {
    lassign $pair port wanted
    set index [lsearch -sorted -real -bisect $positions $wanted]
    set next [expr {$index + 1}]
    if {$next < $room && ($index < 0
        || abs([lindex $positions $next] - $wanted) < abs([lindex $positions $index] - $wanted))} {
      set index $next
    }
    set index [expr {min(max($index, $last + 1), $room - $count + $k)}]
    place_pin -pin_name $port -layer $layer -location [list [lindex $positions $index] $y] -pin_size {0.032 0.2}
    set last $index
    incr k
  }
}

# The x of a partition pin, in microns
proc partition_pin_x {partition pin} {
  set iterm [[[ord::get_db_block] findInst $partition] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 914 "$partition has no pin $pin"
  }
  lassign [$iterm getAvgXY] found x y
  return [expr {double($x) / [[ord::get_db_block] getDefUnits]}]
}

# Every partition pin slice lies in the band's width, and each force and
# position bit of the streams has a pin right above or below the partition
# pin that it enters or leaves, so that the bus runs straight across the band.
# With the bits spread evenly over each half instead, about 1,600 nets ran
# along the band at every point, more than the strips beside the attribute
# memories hold.
set margin 2.0
set west {}
set east {}

# Force bus on the south edge over the southern partitions: in_data[192p + j]
# enters u_part<p> as frc_data[j]. The handshake and the configuration target
# in_data[1:0], which is decoded with the tag in the port cycle, go beside the
# readies at the centre.
for {set bit 2} {$bit < 768} {incr bit} {
  set partition [expr {$bit / 192}]
  set side [expr {$partition % 2 ? "east" : "west"}]
  lappend $side "in_data\[$bit\]" [partition_pin_x u_part$partition "frc_data\[[expr {$bit % 192}]\]"]
}
foreach port [concat [bits in_data 1 0] in_valid [bits in_tag 2 0]] {
  lappend west $port [expr {$centre_x - 4}]
}
place_aligned $west M7 bottom $margin [expr {$centre_x - 1.5}]
place_aligned $east M7 bottom [expr {$centre_x + 1.5}] [expr {$die_width - $margin}]

# Pair-pipeline stream on the north edge over the northern partitions: record
# i holds {attribute, z, y, x} of atom i, whose position leaves u_part<i/2> as
# upd_pos[96 (i mod 2) + 32 axis + bit]. The attribute bits, which come from
# the memories beside the z slices, go between the z bits of their atom.
set west {}
set east {}
for {set bit 0} {$bit < 1024} {incr bit} {
  set atom [expr {$bit / 128}]
  set partition [expr {$atom / 2}]
  set side [expr {$partition % 2 ? "east" : "west"}]
  set field [expr {min($bit % 128, 64 + $bit % 32)}]
  set x [partition_pin_x u_part$partition "upd_pos\[[expr {96 * ($atom % 2) + $field}]\]"]
  lappend $side "pp_data\[$bit\]" $x
}
lappend west pp_valid [expr {$centre_x - 4}] pp_last [expr {$centre_x - 4}]
place_aligned $west M7 top $margin [expr {$centre_x - 1.5}]
place_aligned $east M7 top [expr {$centre_x + 1.5}] [expr {$die_width - $margin}]

# Place the two readies over the channel at the centre of the die. pp_ready
# loads every pair-pipeline port register along the north edge in its own
# cycle, and in_ready is gated by the reset in the hub, so the middle is the
# shortest way to both ends of the band.
place_vertical in_ready M7 bottom [expr {$centre_x - 1}] [expr {$centre_x + 1}]
place_vertical pp_ready M7 top [expr {$centre_x - 1}] [expr {$centre_x + 1}]

# Export stream on the band's east end, south records low and north records high
set band_low [expr {$band_bottom + 0.5}]
set band_high [expr {$band_top - 0.5}]
set export [concat [bits ex_data 255 0] [bits ex_data 511 256] \
  ex_valid ex_ready ex_last ex_pass_done ex_rebuild \
  [bits ex_data 767 512] [bits ex_data 1023 768]]
place_horizontal $export {M4 M6} right $band_low $band_high

# Clocks, reset and test on the band's west end, clk at the band's centre
# line and the chains of each half of the band on its side
set test [concat [bits scan_in 15 0] [bits scan_out 15 0] \
  test_mode rst_n clk scan_clk scan_en \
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
# rows in from the edge, where the port buffers go. The export skid's spare
# stays unfenced, so that it sits among the port registers' multiplexers: in a
# fence of its own beside them, every bit crossed the east end three times.
set gap $::env(TOP_PORT_GAP)
set strip $::env(TOP_PORT_STRIP)
set south_low [expr {$band_bottom + $gap}]
set south_high [expr {$south_low + $strip}]
set north_high [expr {$band_top - $gap}]
set north_low [expr {$north_high - $strip}]
set export_high [expr {$die_width - $::env(TOP_EXPORT_GAP)}]
set export_low [expr {$export_high - $::env(TOP_EXPORT_STRIP)}]
set boxes [dict create \
  in_west [list 1 $south_low [expr {$centre_x - 1}] $south_high] \
  in_east [list [expr {$centre_x + 1}] $south_low [expr {$export_low - 1}] $south_high] \
  pp_west [list 1 $north_low [expr {$centre_x - 1}] $north_high] \
  pp_east [list [expr {$centre_x + 1}] $north_low [expr {$export_low - 1}] $north_high] \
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
