# Top clock net split

# The tree is built on the placement, and the repair and legalisation that
# follow it move its sinks. On run t39 they stretched two leaves of about 60
# pp stream port registers from 16 to 38 um along the port strip (42 to 109
# ps of slew by estimate at SS, 72 ps extracted), a leaf of the input ports
# that the port clock step had filled to 70 um (116 ps), and a branch net of
# four clock gates over 147 um (66 ps). Every net of the built tree whose
# register or gate clock pins exceed the estimated aim at the slow corner is
# split here: its loads are cut in two along the net's longer side, and the
# half away from the driver gets a copy of the driver on the same input net.
# Both halves keep the parent's arrival, less the delay of the load taken
# off. The step runs before the repair that follows the tree, and again
# after its legalisation.
source [file join [file dirname [info script]] clock_slew.tcl]
set split_rounds 3
set split_parent_rise 5.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the nets of the built tree that a buffer drives, with their worst
# slews, where that is over the aim
proc clock_leaves_over {block} {
  set over {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_} [$net getName]] || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    if {[[$driver getInst] isDoNotTouch]} continue
    lassign [clock_net_slew $net] slew at
    if {$slew > $::clock_slew_estimated} {
      lappend over [list $net $slew $at]
    }
  }
  return $over
}

# Return the mean location of a list of iterms, in database units
proc clock_leaves_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

if {![info exists ::clock_split_count]} {
  set ::clock_split_count 0
}
estimate_parasitics -placement
set added 0
for {set round 1} {$round <= $split_rounds} {incr round} {
  set over [clock_leaves_over $block]
  if {![llength $over]} break
  foreach entry $over {
    lassign $entry net slew at
    set driver [[$net getFirstOutput] getInst]
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set output [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] < 2} {
      puts [format "Clock split: %s has %.1f ps at its one load %s, and cannot be split" [$net getName] $slew $at]
      continue
    }

    # Cut the loads in two along the longer side of the net, and keep on the
    # driver the half whose mean lies nearer to it
    set box [$net getTermBBox]
    set axis [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin] ? 1 : 2}]
    set ordered [lsort -real -index $axis [lmap iterm $loads { linsert [lrange [$iterm getAvgXY] 1 2] 0 $iterm }]]
    set half [expr {[llength $ordered] / 2}]
    set first [lrange $ordered 0 $half-1]
    set second [lrange $ordered $half end]
    lassign [$driver getLocation] driver_x driver_y
    set distances {}
    foreach part [list $first $second] {
      lassign [clock_leaves_centre [lmap entry $part { lindex $entry 0 }]] x y
      lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    if {[lindex $distances 0] > [lindex $distances 1]} {
      lassign [list $second [lreverse $first]] first second
    }
    set far [lmap entry $second { lindex $entry 0 }]

    # Drive the far half from a copy of the driver on the same input net,
    # standing at the load of that half nearest to the driver. Where the
    # longer input wire slows the input net's loads past the aim, and by
    # more than split_parent_rise, the copy stands beside the driver
    # instead: on a first trial a copy hung on a BUFx2's net made 179 ps of
    # slew there.
    incr added
    incr ::clock_split_count
    set parent [$input getNet]
    lassign [clock_net_input_slew $parent] parent_before
    set master [$driver getMaster]
    set copy [odb::dbInst_create $block $master clkbuf_split_$::clock_split_count]
    set copy_net [odb::dbNet_create $block clknet_split_$::clock_split_count]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect $parent
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [lindex $second 0] nearest near_x near_y
    set place "at its half"
    $copy setLocation [expr {int($near_x) - [$master getWidth] / 2}] [expr {int($near_y) - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [clock_net_input_slew $parent] parent_after
    if {$parent_after > max($::clock_slew_estimated, $parent_before + $split_parent_rise)} {
      $copy setLocation $driver_x $driver_y
      set place "beside the driver"
      estimate_parasitics -placement
    }
    puts [format "Clock split, round %d: %s (%d loads, %.1f ps at %s) keeps %d loads on %s, and %d go to %s %s" \
      $round [$net getName] [llength $loads] $slew $at [llength $first] [$driver getName] [llength $far] \
      [$copy getName] $place]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Leave no net over the aim unreported
set over [clock_leaves_over $block]
foreach entry $over {
  lassign $entry net slew at
  puts [format "Clock split: %s still has %.1f ps at %s after %d rounds" [$net getName] $slew $at $split_rounds]
}
puts [format "Clock split: %d copies of leaf drivers added, %d nets over %.1f ps by estimate at the slow corner" \
  $added [llength $over] $::clock_slew_estimated]
