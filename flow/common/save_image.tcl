# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_OUT)
puts "save_image.tcl: $::env(IMAGE_OUT)"
