# hb_partition scan chains

# Place once for the chains' order. The pins are fixed in the floorplan, so
# the flow skips its own placement before this hook.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Stitch six chains from scan_in[5:0] to scan_out[5:0]. Each chain starts
# at its free flop nearest its scan input pin. The top times the scan inputs
# in func over half a period from its lockup latches. On run p10 the chains
# started at fixed input registers of the port strip, up to 80 um from the
# pin and clocked later than the free flops near it (151 to 158 ps against
# 143 to 149 ps at FF), and took four hold buffers between pin and head: the
# setup at the pin was about 40 ps worse than on p8.
source [file join $::env(FLOW_COMMON) scan_swap.tcl]
source [file join $::env(FLOW_COMMON) scan_stitch.tcl]
scan_stitch 6 scan_in scan_out {} {} 10.0 1
