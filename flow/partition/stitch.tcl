# hb_partition scan chains

# Place once for the chains' order. The pins are fixed in the floorplan, so
# the flow skips its own placement before this hook.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Stitch six chains from scan_in[5:0] to scan_out[5:0]
source [file join $::env(FLOW_COMMON) scan_swap.tcl]
source [file join $::env(FLOW_COMMON) scan_stitch.tcl]
scan_stitch 6 scan_in scan_out
