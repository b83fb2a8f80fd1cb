# hb_partition before the clock tree

# Estimate clock wires on M5, where the tree is routed, not at the
# platform's mean of all layers (51 ohm/um against M5's 19)
set_wire_rc -clock -layer M5
