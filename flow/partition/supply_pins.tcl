# Supply pins of the partition by region

set odb $::env(PINS_ODB)
set out_odb $::env(PINS_OUT_ODB)
set map_file $::env(PINS_MAP)
set grid_file $::env(PINS_TOP_GRID)
set pins_per_net $::env(PINS_PER_NET)
set channel_width $::env(PINS_CHANNEL)
set report_file $::env(PINS_REPORT)
puts "supply_pins.tcl: $odb, $pins_per_net pins a net by $map_file"
foreach file [list $odb $map_file $grid_file] {
  if {![file readable $file]} {
    puts "supply_pins.tcl: cannot read $file"
    exit 2
  }
}
if {![string is double -strict $channel_width]} {
  puts "supply_pins.tcl: the top's channel width is not a number: '$channel_width'"
  exit 2
}

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] - [[$block getDieArea] xMin]}]

# Read the top's M7 straps from its grid script. The script runs in an
# interpreter of its own where every grid command is only recorded.
set reader [interp create -safe]
$reader eval {
  set ::recorded {}
  proc unknown {args} {
    lappend ::recorded $args
    return
  }
}
set channel_file [open $grid_file]
$reader eval [read $channel_file]
close $channel_file
set recorded [$reader eval {set ::recorded}]
interp delete $reader

# Read one option of a recorded command
proc option {command name {default ""}} {
  set index [lsearch -exact $command $name]
  if {$index < 0} {
    return $default
  }
  return [lindex $command [expr {$index + 1}]]
}

set stripe {}
set domain {}
foreach command $recorded {
  switch -- [lindex $command 0] {
    add_pdn_stripe {
      if {[option $command -layer] eq "M7"} {
        set stripe $command
      }
    }
    set_voltage_domain {
      set domain $command
    }
  }
}
if {$stripe eq "" || $domain eq ""} {
  puts "supply_pins.tcl: $grid_file builds no M7 straps or sets no voltage domain"
  exit 2
}
set grid_name [option $stripe -grid]
set starts_with GROUND
foreach command $recorded {
  if {[lindex $command 0] eq "define_pdn_grid" && [option $command -name] eq $grid_name} {
    set starts_with [option $command -starts_with GROUND]
  }
}
set pitch [expr {round([option $stripe -pitch] * $dbu)}]
set strap_width [expr {round([option $stripe -width] * $dbu)}]
set offset [expr {round([option $stripe -offset] * $dbu)}]
set spacing [option $stripe -spacing]
set second [expr {$spacing eq "" ? $offset + $pitch / 2 : $offset + $strap_width + round($spacing * $dbu)}]
set nets [list [option $domain -ground] [option $domain -power]]
if {$starts_with eq "POWER"} {
  set nets [lreverse $nets]
}
set centres [dict create [lindex $nets 0] $offset [lindex $nets 1] $second]
puts [format "supply_pins.tcl: top's M7 straps %.3f um wide every %.3f um, %s at %.3f um and %s at %.3f um" \
  [expr {double($strap_width) / $dbu}] [expr {double($pitch) / $dbu}] [lindex $nets 0] \
  [expr {double($offset) / $dbu}] [lindex $nets 1] [expr {double($second) / $dbu}]]

# Place the partition in x as the top's outline and floorplan do: the west
# pair unmirrored at the die's edge, the east pair mirrored at the die's
# other edge, moved west onto the M5 track of the clock pin. The die spans
# two partitions and the channel, in whole sites.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set die_width [expr {int(ceil((2.0 * $width + $channel_width * $dbu) / $site_width)) * $site_width}]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set east [expr {$die_width - $width}]
set east [expr {$east - ($east + $width - $clock_x - $track_origin) % $track_step}]
set placements [list [list 0 0] [list $east 1]]
puts [format "supply_pins.tcl: die %.3f um wide, partitions at x = 0 (R0) and %.3f um (MY)" \
  [expr {double($die_width) / $dbu}] [expr {double($east) / $dbu}]]

# Give the span of each of the top's straps of a net in the partition's own
# frame, for one placement
proc crossings {centre placement} {
  global pitch strap_width width
  lassign $placement origin mirrored
  set spans {}
  for {set x [expr {$origin + ($centre - $origin) % $pitch}]} {$x < $origin + $width} {incr x $pitch} {
    set local [expr {$mirrored ? $origin + $width - $x : $x - $origin}]
    lappend spans [list [expr {$local - $strap_width / 2}] [expr {$local + $strap_width / 2}]]
  }
  return [lsort -integer -index 0 $spans]
}

# Read the map's regions
set regions {}
set channel_file [open $map_file]
gets $channel_file header
if {$header ne "region,column,row,x_min_um,y_min_um,x_max_um,y_max_um,instances,power_mw,current_ma,share_pct"} {
  puts "supply_pins.tcl: $map_file is not a current map"
  exit 2
}
while {[gets $channel_file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 11} {
    puts "supply_pins.tcl: unparsed line of $map_file: $line"
    exit 2
  }
  lassign $fields region column row x_min y_min x_max y_max count power current share
  lappend regions [list $region [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}] $current]
}
close $channel_file
if {![llength $regions]} {
  puts "supply_pins.tcl: $map_file has no region"
  exit 2
}
set total_current [tcl::mathop::+ {*}[lmap region $regions {lindex $region 5}]]

# One pin a net takes every piece of the net, whatever its region: the map
# then gives no share, and the report names the pin's region -1
if {![string is integer -strict $pins_per_net] || $pins_per_net < 1} {
  puts "supply_pins.tcl: the pin count a net is not a positive whole number: '$pins_per_net'"
  exit 2
}
if {$pins_per_net == 1} {
  set regions [list [list -1 \
    [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 1}]] \
    [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 2}]] \
    [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 3}]] \
    [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 4}]] $total_current]]
}

# Cut each net's straps and make its pins
set report [open $report_file w]
puts $report "pin,net,region,pieces,x_min_um,y_min_um,x_max_um,y_max_um"
foreach net_name [dict keys $centres] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL" || [llength [$net getBTerms]] != 1} {
    puts "supply_pins.tcl: the layout must have exactly one pin on net $net_name, named $net_name"
    exit 2
  }

  # Take the pin's straps, which the grid made from the net's M6 straps
  set straps {}
  set layer NULL
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M6" || [$box getDX] <= [$box getDY]} {
        puts "supply_pins.tcl: $net_name has a pin shape that is no horizontal M6 strap"
        exit 2
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    puts "supply_pins.tcl: $net_name has no pin shape"
    exit 2
  }

  # Find the cut place, modulo the pitch, in the middle of the widest gap
  # between the top's straps of this net in both placements
  set spans {}
  foreach placement $placements {
    lappend spans [crossings [dict get $centres $net_name] $placement]
  }
  set phases [lsort -integer -unique [lmap span [concat {*}$spans] {
    expr {(([lindex $span 0] + [lindex $span 1]) / 2) % $pitch}
  }]]
  set widest -1
  foreach phase $phases following [concat [lrange $phases 1 end] [expr {[lindex $phases 0] + $pitch}]] {
    if {$following - $phase > $widest} {
      set widest [expr {$following - $phase}]
      set cut [expr {($phase + $widest / 2) % $pitch}]
    }
  }

  # Cut every strap there, and join each end piece that holds no whole
  # strap of the top in either placement to its neighbour
  set pieces {}
  foreach strap $straps {
    lassign $strap low bottom high top
    set bounds [list $low]
    for {set x [expr {$low + ($cut - $low) % $pitch}]} {$x < $high} {incr x $pitch} {
      if {$x > $low} {
        lappend bounds $x
      }
    }
    lappend bounds $high
    set parts [lmap left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {list $left $right}]
    foreach end {first last} {
      while {[llength $parts] > 1} {
        set part [lindex $parts [expr {$end eq "first" ? 0 : "end"}]]
        set whole 1
        foreach placement_spans $spans {
          set held 0
          foreach span $placement_spans {
            if {[lindex $span 0] >= [lindex $part 0] && [lindex $span 1] <= [lindex $part 1]} {
              set held 1
            }
          }
          set whole [expr {$whole && $held}]
        }
        if {$whole} break
        if {$end eq "first"} {
          set parts [concat [list [list [lindex $parts 0 0] [lindex $parts 1 1]]] [lrange $parts 2 end]]
        } else {
          set parts [concat [lrange $parts 0 end-2] [list [list [lindex $parts end-1 0] [lindex $parts end 1]]]]
        }
      }
    }
    foreach part $parts {
      lappend pieces [list [lindex $part 0] $bottom [lindex $part 1] $top]
    }
  }

  # Every piece must hold one of the top's straps of its net whole, in
  # both placements, so that the top joins it
  foreach piece $pieces {
    foreach placement_spans $spans {
      set held 0
      foreach span $placement_spans {
        if {[lindex $span 0] >= [lindex $piece 0] && [lindex $span 1] <= [lindex $piece 2]} {
          set held 1
        }
      }
      if {!$held} {
        puts [format "supply_pins.tcl: the %s piece at x %.3f to %.3f um, y %.3f um, holds none of the top's straps" \
          $net_name [expr {double([lindex $piece 0]) / $dbu}] [expr {double([lindex $piece 2]) / $dbu}] \
          [expr {double([lindex $piece 1]) / $dbu}]]
        exit 1
      }
    }
  }
  puts [format "supply_pins.tcl: %s cut at %.3f um + k x %.3f um into %d pieces of %d straps" $net_name \
    [expr {double($cut) / $dbu}] [expr {double($pitch) / $dbu}] [llength $pieces] [llength $straps]]

  # Group the pieces by the region that holds their centre
  set groups [dict create]
  foreach region $regions {
    dict set groups [lindex $region 0] {}
  }
  foreach piece $pieces {
    lassign $piece left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set found 0
    foreach region $regions {
      lassign $region name x_min y_min x_max y_max
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        dict lappend groups $name $piece
        set found 1
        break
      }
    }
    if {!$found} {
      puts "supply_pins.tcl: a $net_name piece lies in no region of the map"
      exit 2
    }
  }

  # Share the pins out in proportion to each region's current, by the
  # largest remainder, with at least one pin for a region with pieces
  set counts [dict create]
  set remainders {}
  foreach region $regions {
    lassign $region name x_min y_min x_max y_max current
    set exact [expr {$pins_per_net * $current / $total_current}]
    set count [expr {[llength [dict get $groups $name]] ? max(1, int($exact)) : 0}]
    dict set counts $name $count
    lappend remainders [list $name [expr {$exact - $count}]]
  }
  set spare [expr {$pins_per_net - [tcl::mathop::+ {*}[dict values $counts]]}]
  foreach remainder [lsort -real -decreasing -index 1 $remainders] {
    if {$spare <= 0} break
    if {[llength [dict get $groups [lindex $remainder 0]]]} {
      dict incr counts [lindex $remainder 0]
      incr spare -1
    }
  }

  # Replace the net's pin by one pin a share of each region's pieces, in
  # columns across the region
  set sig_type [$bterm getSigType]
  set io_type [$bterm getIoType]
  set special [$bterm isSpecial]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set number 0
  foreach region $regions {
    set name [lindex $region 0]
    set count [dict get $counts $name]
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $name]]]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * [llength $members] / $count}]
      set last [expr {($part + 1) * [llength $members] / $count - 1}]
      set pin_name [expr {$number ? "${net_name}_$number" : $net_name}]
      if {$number} {
        set pin [odb::dbBTerm_create $net $pin_name]
        $pin setSigType $sig_type
        $pin setIoType $io_type
        if {$special} {
          $pin setSpecial
        }
      } else {
        set pin $bterm
      }
      set assigned [lrange $members $first $last]
      set bpin [odb::dbBPin_create $pin]
      foreach piece $assigned {
        odb::dbBox_create $bpin $layer {*}$piece
      }
      $bpin setPlacementStatus $status
      puts $report [format "%s,%s,%d,%d,%.3f,%.3f,%.3f,%.3f" $pin_name $net_name $name [llength $assigned] \
        {*}[lmap value [list [tcl::mathfunc::min {*}[lmap piece $assigned {lindex $piece 0}]] \
          [tcl::mathfunc::min {*}[lmap piece $assigned {lindex $piece 1}]] \
          [tcl::mathfunc::max {*}[lmap piece $assigned {lindex $piece 2}]] \
          [tcl::mathfunc::max {*}[lmap piece $assigned {lindex $piece 3}]]] {expr {double($value) / $dbu}}]]
      incr number
    }
  }
  puts "supply_pins.tcl: $net_name made $number pins"
  foreach region $regions {
    lassign $region name x_min y_min x_max y_max current
    puts [format "supply_pins.tcl: %s region %2d, %3d pieces, %5.2f%% of the current, %2d pins (%5.2f%%)" $net_name $name \
      [llength [dict get $groups $name]] [expr {100.0 * $current / $total_current}] [dict get $counts $name] \
      [expr {100.0 * [dict get $counts $name] / $pins_per_net}]]
  }
}
close $report

write_db $out_odb
puts "supply_pins.tcl: wrote $out_odb and $report_file"
