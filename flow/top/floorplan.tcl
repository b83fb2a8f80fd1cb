# Top floorplan: partitions, attribute memories and clock hub

set block [ord::get_db_block]
set unit [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $unit}]
set die_height [expr {double([$die yMax]) / $unit}]

# Find the partitions and the attribute memories
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hb_partition"} continue
  $inst getName
}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 902 "expected partitions u_part0 to u_part3, found: $partitions"
}
set memories [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  $inst getName
}]]
if {[llength $memories] != 2} {
  utl::error FLW 903 "expected two attribute memories, found: $memories"
}

set part_master [[$block findInst u_part0] getMaster]
set part_width [expr {double([$part_master getWidth]) / $unit}]
set part_height [expr {double([$part_master getHeight]) / $unit}]
set band_bottom $part_height
set band_top [expr {$die_height - $part_height}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]

# Place the partitions in mirrored pairs, port edges facing the band
set east_x [expr {$die_width - $part_width}]
place_macro -macro_name u_part0 -location [list 0 0] -orientation R0 -exact
place_macro -macro_name u_part1 -location [list $east_x 0] -orientation MY -exact
place_macro -macro_name u_part2 -location [list 0 $band_top] -orientation MX -exact
place_macro -macro_name u_part3 -location [list $east_x $band_top] -orientation R180 -exact

# Place the attribute memories either side of the hub, pins facing outwards
set ram_master [[$block findInst [lindex $memories 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $unit}]
set ram_height [expr {double([$ram_master getHeight]) / $unit}]
set hub_half [expr {$::env(TOP_HUB_WIDTH) / 2.0}]
set ram_y [expr {$centre_y - $ram_height / 2}]
set ram_west [expr {$centre_x - $hub_half - $ram_width}]
set ram_east [expr {$centre_x + $hub_half}]
place_macro -macro_name [lindex $memories 0] -location [list $ram_west $ram_y] -orientation R0
place_macro -macro_name [lindex $memories 1] -location [list $ram_east $ram_y] -orientation MY

foreach name [concat $partitions $memories] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-8s %-6s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] \
    [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

# Keep cells to the band: remove every row that crosses a partition's height,
# so the channels between the partitions stay plain
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {double([$box yMin]) / $unit}]
  set high [expr {double([$box yMax]) / $unit}]
  if {$low < $band_bottom || $high > $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows: removed $removed outside the band, [llength [$block getRows]] left"

# Keep the clock hub between the memories at the centre of the band, clear of
# the rows above and below them, which the port registers use
set hub_cells [lmap inst [$block getInsts] {
  if {![string match $::env(TOP_HUB_PATTERN) [$inst getName]]} continue
  set inst
}]
if {![llength $hub_cells]} {
  utl::error FLW 904 "no cell matches $::env(TOP_HUB_PATTERN), so the clock hub cannot be placed"
}
set ram_y [expr {double([[[$block findInst [lindex $memories 0]] getBBox] yMin]) / $unit}]
set hub_box [list [expr {$centre_x - $hub_half}] $ram_y \
  [expr {$centre_x + $hub_half}] [expr {$ram_y + $ram_height}]]
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region {*}[lmap value $hub_box { expr {round($value * $unit)} }]
set group [odb::dbGroup_create $region hub]
foreach inst $hub_cells {
  $group addInst $inst
}
puts "Clock hub: [llength $hub_cells] cells in $hub_box"

# Keep the stagger's delay units and the group multiplexers as drawn, so
# that repair and the tree builder neither size nor buffer the matched stages
set kept 0
foreach inst $hub_cells {
  if {[regexp {^u_hub\.u_(unit\d|bypass_\w+|clock_\w+)\.} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Clock hub: $kept delay and multiplexer cells kept as drawn"

# Swap every flop for its scan twin. The stagger loop keeps plain flops,
# because its tap must hold while the groups shift, and so does the reset
# synchronizer, whose first stage may feed nothing but its second.
source [file join $::env(FLOW_COMMON) scan_swap.tcl]
scan_swap_flops scan_en {u_hub.u_loop.* u_hub.u_reset_sync.*}
