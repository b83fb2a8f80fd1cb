# Top outline from the partition

# Find the partition's outline
set db [ord::get_db]
set partition [$db findMaster hb_partition]
if {$partition eq "NULL"} {
  utl::error FLW 901 "hb_partition has no LEF view"
}
set unit [$db getDbuPerMicron]
set part_width [expr {double([$partition getWidth]) / $unit}]
set part_height [expr {double([$partition getHeight]) / $unit}]

# Snap the die to whole sites and rows, giving the slack to the channel and the band
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]
set die_width [expr {ceil((2 * $part_width + $::env(TOP_CHANNEL_WIDTH)) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $part_height + $::env(TOP_BAND_HEIGHT)) / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Partition %.3f x %.3f um, channel %.3f um, band %.3f um, die %.3f x %.3f um" \
  $part_width $part_height [expr {$die_width - 2 * $part_width}] \
  [expr {$die_height - 2 * $part_height}] $die_width $die_height]
