# hb_partition supply vias on the memories

# The grid generator sizes each M4 to M5 via to fill the whole crossing of
# strap and memory rail, 216 x 96 nm. The memories have no layout, so in the
# GDS that pad stands alone, and an M4 piece at most 0.48 um long whose height
# is an even multiple of the M4 width breaks rule M4.W.3. Remake every such
# via with one row of cuts and an M4 pad no taller than the cut, like the
# grid's other M4 to M5 vias. The pad then lies inside the memory's rail.
# It runs after routing, because the same change made with the grid alters
# the repairs of every later stage, and with them the timing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]
set longest_short_piece [expr {round(0.48 * $dbu)}]

# Find the vias whose M4 pad breaks the rule
array set replacement {}
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[$params getBottomLayer] ne $m4} continue
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m4} continue
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  if {$width > $longest_short_piece || $height % (2 * $m4_width) != 0} continue

  # Build its twin with one row of cuts
  $params setNumCutRows 1
  $params setYBottomEnclosure 0
  set name [$via getName]_single
  set twin [odb::dbVia_create $block $name]
  $twin setViaGenerateRule [$via getViaGenerateRule]
  $twin setViaParams $params
  set replacement([$via getName]) $twin
  puts "supply_vias.tcl: via [$via getName] becomes $name"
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
puts "supply_vias.tcl: $swapped supply vias remade with a single row of cuts"
