# Abstract LEF against the routed layout

set odb $::env(ABSTRACT_ODB)
set lef $::env(ABSTRACT_LEF)
set name $::env(ABSTRACT_NAME)
set blocked_layers $::env(ABSTRACT_LAYERS)
set strap_layer $::env(ABSTRACT_STRAP_LAYER)
puts "abstract_view.tcl: $lef against $odb"
foreach file [list $odb $lef] {
  if {![file readable $file]} {
    puts "abstract_view.tcl: cannot read $file"
    exit 2
  }
}
read_db $odb
read_lef -library $lef

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $name]
if {$master eq "NULL"} {
  puts "abstract_view.tcl: $lef has no macro $name"
  exit 2
}
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc verdict {item ok text} {
  if {$ok} {
    puts [format "  ok    %-14s %s" $item $text]
  } else {
    puts [format "  miss  %-14s %s" $item $text]
    incr ::misses
  }
}

# Describe a box by its layer and corners, the layout's moved to the LEF origin
# Name up to six items of a list
proc some {items} {
  if {![llength $items]} {
    return none
  }
  set text [join [lrange $items 0 5] {, }]
  if {[llength $items] > 6} {
    append text " and [expr {[llength $items] - 6}] more"
  }
  return $text
}

proc box_text {box {dx 0} {dy 0}} {
  return [format "%s %d %d %d %d" [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] \
    [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
}

# Compare the outline
set width [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]
verdict size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  [format "LEF %.3f x %.3f um, layout %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# Compare every pin's shapes and use, supply pins included
set wrong {}
set missing {}
set checked 0
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    lappend missing $pin_name
    continue
  }
  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [box_text $box $x0 $y0]
    }
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [box_text $box]
    }
  }
  if {[lsort $layout_shapes] ne [lsort $lef_shapes] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend wrong $pin_name
  }
  incr checked
}
set extra {}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend extra [$mterm getName]
  }
}
verdict pins [expr {![llength $wrong] && ![llength $missing] && ![llength $extra]}] \
  "$checked of [llength [$block getBTerms]] layout pins in the LEF. Other shapes or use: [some $wrong].\
  Missing: [some $missing]. Not in the layout: [some $extra]."

# Hold the supply pins of each net, taken together, to the layout's straps on
# the strap layer. The pins are pieces of the straps, so joined end to end
# they must give every strap exactly, with no gap and no overlap.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$master findMTerm $net_name] eq "NULL"} {
    verdict supply_$net_name 0 "no $net_name net in the layout or no $net_name pin in the LEF"
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        lappend straps [list [expr {[$box yMin] - $y0}] [expr {[$box yMax] - $y0}] \
          [expr {[$box xMin] - $x0}] [expr {[$box xMax] - $x0}]]
      }
    }
  }
  set straps [lsort -unique $straps]
  set pieces {}
  set pins 0
  foreach bterm [$net getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} continue
    incr pins
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $strap_layer} {
          lappend pieces [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Join pieces that abut along one strap
  set joined {}
  set overlaps 0
  foreach piece [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pieces]]] {
    lassign [lindex $joined end] bottom top low high
    if {[llength $joined] && [lindex $piece 0] == $bottom && [lindex $piece 1] == $top && [lindex $piece 2] <= $high} {
      if {[lindex $piece 2] < $high} {
        incr overlaps
      }
      lset joined end 3 [expr {max($high, [lindex $piece 3])}]
    } else {
      lappend joined $piece
    }
  }
  set joined [lsort $joined]
  verdict supply_$net_name [expr {[llength $straps] && $joined eq $straps && !$overlaps}] \
    "[llength $pieces] $strap_layer shapes in $pins pins of the LEF join into [llength $joined] straps,\
    with $overlaps overlaps, against [llength $straps] $strap_layer straps in the layout"
}

# Every layer that the block routes on is blocked over the outline, and no other
set covered {}
set others {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  set layer_name [$layer getName]
  if {$layer_name ni $blocked_layers} {
    lappend others $layer_name
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer_name
  }
}
set covered [lsort -unique $covered]
set open {}
foreach layer_name $blocked_layers {
  if {$layer_name ni $covered} {
    lappend open $layer_name
  }
}
set others [lsort -unique $others]
verdict obstructions [expr {![llength $open] && ![llength $others]}] \
  "Blocked over the outline: [some $covered]. Not blocked: [some $open].\
  Blocked above the block's layers: [some $others]."

if {$misses} {
  puts "abstract_view.tcl: $misses missed"
  exit 1
}
puts "abstract_view.tcl: the LEF matches the routed layout"
