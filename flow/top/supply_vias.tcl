# Top supply vias on the attribute memories

# The grid's M4 to M5 vias on the memories' M4 rails carry an M4 pad as tall
# as the rail, 96 nm. The memories have no layout, so in the GDS that pad
# stands alone, and a piece under 0.48 um long whose height is an even
# multiple of the M4 width breaks rule M4.W.3. Remake every such via with an
# M4 pad no taller than its cuts, which then lies inside the memory's rail.
# It runs after routing, so that no repair of an earlier stage changes.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m4_width [$m4 getWidth]
set longest_short_piece [expr {round(0.48 * $dbu)}]

# Find the vias whose M4 pad breaks the rule, and build each one's twin
array set replacement {}
foreach via [$block getVias] {
  set pad ""
  set cut_low ""
  set cut_high ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      set pad $box
    } elseif {[$box getTechLayer] eq $v4} {
      set cut_low [expr {$cut_low eq "" ? [$box yMin] : min($cut_low, [$box yMin])}]
      set cut_high [expr {$cut_high eq "" ? [$box yMax] : max($cut_high, [$box yMax])}]
    }
  }
  if {$pad eq "" || $cut_low eq ""} continue
  set width [expr {[$pad xMax] - [$pad xMin]}]
  set height [expr {[$pad yMax] - [$pad yMin]}]
  if {$width > $longest_short_piece || $height % (2 * $m4_width) != 0} continue

  set twin [odb::dbVia_create $block [$via getName]_single]
  foreach box [$via getBoxes] {
    set low [$box yMin]
    set high [$box yMax]
    if {[$box getTechLayer] eq $m4} {
      set low $cut_low
      set high $cut_high
    }
    odb::dbBox_create $twin [$box getTechLayer] [$box xMin] $low [$box xMax] $high
  }
  set replacement([$via getName]) $twin
  puts "supply_vias.tcl: via [$via getName] becomes [$twin getName], M4 pad $width x [expr {$cut_high - $cut_low}]"
}

# Swap them in the supply nets
set swapped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![info exists replacement([$via getName])]} continue
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $replacement([$via getName]) $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr swapped
    }
  }
}
puts "supply_vias.tcl: $swapped supply vias remade with an M4 pad no taller than their cuts"
if {[array size replacement] && !$swapped} {
  utl::error FLW 941 "supply_vias.tcl: found vias to remake but none in the supply nets"
}
