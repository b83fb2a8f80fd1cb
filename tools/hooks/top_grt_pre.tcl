# Columbine-HB top before global routing

# Cure no nets against switching neighbours. Sign-off times without
# crosstalk, and after the first global route these cures buffered 17,685 of
# the 18,536 nets that run into or over the partitions, which cost 443 ps of
# setup before repair and left the routes overflowing.
set_signoff_parts -noise_cures 0

# Reserve a tenth of the band's horizontal tracks for detailed routing, not
# the platform's quarter. With a quarter, the first global route ended 150 to
# 185 tracks over, spread thinly over the export end and the memories' strips,
# and with a fifth the top of the current netlist still ended 2,315 over in
# the strips above and below the memories.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.1
}

# Leave hold to the repair on extracted wires after detailed routing. On the
# global routes the tree's latencies spread over 84 ps at FF, while the
# routed and extracted tree held the six groups within 15 ps. Repair here put
# 11,000 to 15,000 hold buffers on top of those at the tree, where the routed
# layout alone needed about 8,700.
set ::env(HOLD_SLACK_MARGIN) -1000
