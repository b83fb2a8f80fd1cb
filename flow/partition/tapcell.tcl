# hb_partition taps

# Cut the rows 2 um around the memories, the keep-out that leaves their pin
# side to the router, and place taps no more than 20 um apart along each row
# so that every cell lies within the kit's 30 um of one.
puts "tapcell.tcl: taps and end caps of $::env(TAP_CELL_NAME)"
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
