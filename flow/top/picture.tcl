# Top layout pictures

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Leave out the supply mesh, which covers the whole die
set hidden {}
foreach option {Layers/M7 Layers/M8 Layers/M9 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $option false]
}

# Draw the die, then the band at a larger scale
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$hidden $::env(IMAGE_OUT).png
set block [ord::get_db_block]
set unit [$block getDefUnits]
set band [[$block findInst u_part0] getBBox]
set top [[$block findInst u_part2] getBBox]
set die [$block getDieArea]
save_image -width 2400 {*}$hidden -area [list 0 [expr {double([$band yMax]) / $unit - 2}] \
  [expr {double([$die xMax]) / $unit}] [expr {double([$top yMin]) / $unit + 2}]] $::env(IMAGE_OUT)_band.png
puts "picture.tcl: $::env(IMAGE_OUT).png and $::env(IMAGE_OUT)_band.png"
