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

# Place the partitions in mirrored pairs, port edges facing the band. The
# partition's pins lie on its own M5 tracks, and mirroring about the vertical
# axis moves them off the top's, where the router finds no access point. Move
# the east pair west by the few nanometres that put its pins back on track.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[$part_master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_local [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set east_dbu [expr {[$die xMax] - [$part_master getWidth]}]
set east_dbu [expr {$east_dbu - ($east_dbu + [$part_master getWidth] - $pin_local - $track_origin) % $track_step}]
set east_x [expr {double($east_dbu) / $unit}]
place_macro -macro_name u_part0 -location [list 0 0] -orientation R0 -exact
place_macro -macro_name u_part1 -location [list $east_x 0] -orientation MY -exact
place_macro -macro_name u_part2 -location [list 0 $band_top] -orientation MX -exact
place_macro -macro_name u_part3 -location [list $east_x $band_top] -orientation R180 -exact

# Place the attribute memories side by side over the middle of the west
# partitions' port edge, with their pins facing each other across a channel,
# so that the shared write data and address run straight from one memory to
# the other with the read multiplexer between them. Each memory has about 770
# signal pins on M4 along its 46.8 um edge, and in a channel of 16 um their
# wires overflowed global routing at the channel's mouths, wherever along
# the band the pair stood.
set ram_master [[$block findInst [lindex $memories 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $unit}]
set ram_height [expr {double([$ram_master getHeight]) / $unit}]
set ram_y [expr {$centre_y - $ram_height / 2}]
set ram_centre [expr {$part_width / 2}]
set ram_first [expr {$ram_centre - $::env(TOP_MEMORY_CHANNEL) / 2.0 - $ram_width}]
set ram_second [expr {$ram_centre + $::env(TOP_MEMORY_CHANNEL) / 2.0}]
place_macro -macro_name [lindex $memories 0] -location [list $ram_first $ram_y] -orientation MY
place_macro -macro_name [lindex $memories 1] -location [list $ram_second $ram_y] -orientation R0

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

# Keep the clock hub in a narrow column at the centre of the band, as tall as
# the memories. Its cells take little room, and the band around it holds the
# memories' read multiplexer and the z slices' pipelines.
set hub_cells [lmap inst [$block getInsts] {
  if {![string match $::env(TOP_HUB_PATTERN) [$inst getName]]} continue
  set inst
}]
if {![llength $hub_cells]} {
  utl::error FLW 904 "no cell matches $::env(TOP_HUB_PATTERN), so the clock hub cannot be placed"
}
set ram_y [expr {double([[[$block findInst [lindex $memories 0]] getBBox] yMin]) / $unit}]
set column_half [expr {$::env(TOP_HUB_COLUMN) / 2.0}]
set hub_box [list [expr {$centre_x - $column_half}] $ram_y \
  [expr {$centre_x + $column_half}] [expr {$ram_y + $ram_height}]]
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region {*}[lmap value $hub_box { expr {round($value * $unit)} }]
set group [odb::dbGroup_create $region hub]
foreach inst $hub_cells {
  $group addInst $inst
}
puts "Clock hub: [llength $hub_cells] cells in $hub_box"

# Keep the scale table just east of the hub's column. Its eight lookups feed
# all four partitions, and its read data comes from the memories, which
# pulled it west over their strips when it was placed freely. There its
# lookup multiplexers doubled the nets that cross the band beside the
# memories, and global routing overflowed. West of the hub, beside the
# second memory, it still did.
set scale_cells [lmap inst [$block getInsts] {
  if {![string match u_scale.* [$inst getName]]} continue
  set inst
}]
set scale_box [list [expr {$centre_x + $column_half + 1}] [expr {$band_bottom + 4}] \
  [expr {$centre_x + $::env(TOP_SCALE_REACH)}] [expr {$band_top - 4}]]
set region [odb::dbRegion_create $block scale]
odb::dbBox_create $region {*}[lmap value $scale_box { expr {round($value * $unit)} }]
set group [odb::dbGroup_create $region scale]
foreach inst $scale_cells {
  $group addInst $inst
}
puts "Scale table: [llength $scale_cells] cells in $scale_box"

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
