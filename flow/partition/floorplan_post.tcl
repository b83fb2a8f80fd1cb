# hb_partition after the floorplan

# Swap every flop for its scan twin before placement sees the netlist
source [file join $::env(FLOW_COMMON) scan_swap.tcl]
scan_swap_flops scan_en
