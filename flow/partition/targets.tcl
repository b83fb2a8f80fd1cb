# hb_partition floorplan and scan targets

# Utilisation of the core by cells, taps and macros, in percent. The target
# holds for the routed layout within one point; a placed one still lacks the
# tree and its repair, so it may lie further below.
set target(utilisation) 66
set target(utilisation,placed) {58 67}
set target(utilisation,routed) {65 67}
set target(utilisation,bad) {65 67}

# Every signal pin on the north edge, clk within 1 um of its centre
set target(pin_sides) {* N}
set target(clock_port) clk
set target(clock_offset) 1.0

# Nine memories, turned only about the vertical axis, with 2 um kept free
set target(macros) 9
set target(macro_orientations) {R0 MY}
set target(keepout) 2.0

# Signal and supply wires up to M6
set target(top_layer) M6

# Six chains on scan_en, within 5% of their mean length
set target(scan_enable) scan_en
set target(scan_in) scan_in
set target(scan_out) scan_out
set target(chains) 6
set target(chain_spread) 0.05

# The partition is one shift group; its share is judged at the top
set target(group_share) 25
set target(single_group) 1
set target(outside_groups) {}

proc scan_group {name} {
  return hb_partition
}

# The partition has no synchronizer
proc scan_first_stage {name} {
  return 0
}
