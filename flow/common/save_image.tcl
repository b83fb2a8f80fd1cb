# Layout picture

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 1600 $::env(IMAGE_OUT)
puts "save_image.tcl: $::env(IMAGE_OUT)"
