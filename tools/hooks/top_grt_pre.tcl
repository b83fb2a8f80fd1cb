# Columbine-HB top before global routing

# Cure no nets against switching neighbours. Sign-off times without
# crosstalk, and after the first global route these cures buffered 17,685 of
# the 18,536 nets that run into or over the partitions, which cost 443 ps of
# setup before repair and left the routes overflowing.
set_signoff_parts -noise_cures 0

# Reserve a fifth of the band's horizontal tracks for detailed routing, not
# the platform's quarter. With a quarter, the first global route ended 150 to
# 185 tracks over, spread thinly over the export end and the memories' strips.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.2
}
